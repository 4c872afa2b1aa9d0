# Rusizi-BPR metal-only revision sign-off configuration
include = ["signoff/rusizi_bpr_metal.limits.toml", "signoff/rusizi_bpr.sources.toml", "signoff/rusizi_bpr.common.toml"]
design = "$build/src/signoff_design.json"

[vars]
build = "build/rusizi_bpr_metal"
eco = "build/rusizi_bpr_eco"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# LAST_MOVE is wired from spare cells on the ECO revision's final layout: every cell, fill
# included, keeps its master and place, and the ports, pins, outline, clock tree and the
# supply layers stay as they are
[frozen]
start = "$eco/final/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the metal-only revision rewires spare cells, island tie cells and the nets between them on the ECO revision's final layout, so only signal wires and vias up to M7 may change"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
