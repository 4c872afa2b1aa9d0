# Rusizi-BPR ECO revision sign-off configuration
include = ["signoff/rusizi_bpr_eco.limits.toml", "signoff/rusizi_bpr.sources.toml", "signoff/rusizi_bpr.common.toml"]
design = "$build/src/signoff_design.json"

[vars]
build = "build/rusizi_bpr_eco"
base = "build/rusizi_bpr"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# The tie-break goes onto the base's final layout: its ports, pins, outline, clock tree,
# placement and the upper supply layers stay as they are
[frozen]
start = "$base/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO revision changes only the running best's compare and select, on the signed-off base"

# The specification's bound on the instances that the ECO adds or moves
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400
