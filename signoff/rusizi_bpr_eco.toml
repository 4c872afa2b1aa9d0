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
except = [
  # The six flops of the incumbent's code length join the winner register's clock leaves
  "u_cost.best_bits[0]$_DFF_P_", "u_cost.best_bits[1]$_DFF_P_", "u_cost.best_bits[2]$_DFF_P_", "u_cost.best_bits[3]$_DFF_P_", "u_cost.best_bits[4]$_DFF_P_", "u_cost.best_bits[5]$_DFF_P_",
  # The cells of the old take condition, which drove only the winner gate's enable, are removed
  "_132356_", "_132357_", "_132358_", "_132359_", "_132361_", "_132362_", "_132363_", "_132364_",
  "_132365_", "_132366_", "_132367_", "_132368_", "_132369_", "_132370_", "_132371_", "_132372_",
  "_132373_", "_132374_", "_132375_", "_132376_", "_132377_", "_132378_", "_132379_", "_132380_",
  "_132381_", "_132382_", "_132383_", "_132384_", "_132385_", "_132386_", "_132387_", "_132388_",
  "_132389_", "_132390_", "_132391_", "_132392_", "_132393_", "_132394_", "_132395_", "_132396_",
  "_132397_", "_132398_", "_132399_", "_132400_", "_132401_", "_132402_",
]
reason = "the ECO revision changes only the running best's compare and select, on the signed-off base: it adds the six best_bits flops on the winner leaves and replaces the take condition's cells"

# The specification's bound on the instances that the ECO adds or moves
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400

[[allow]]
what = "constant_output"
names = ["result_data[66]", "result_data[67]", "result_data[68]"]
reason = "result bits 68 to 66 are zero in this revision, and only the metal-only revision carries LAST_MOVE in them (Rusizi-BPR interface, sections result port and Metal-only revision)"
