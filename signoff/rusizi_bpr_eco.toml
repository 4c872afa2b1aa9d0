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
  "_133834_", "_133835_", "_133836_", "_133837_", "_133838_", "_133839_", "_133840_", "_133841_",
  "_133842_", "_133843_", "_133844_", "_133845_", "_133846_", "_133847_", "_133848_", "_133849_",
  "_133850_", "_133851_", "_133852_", "_133853_", "_133854_", "_133855_", "_133856_", "_133857_",
  "_133858_", "_133859_", "_133860_", "_133861_", "_133862_", "_133863_", "_133864_", "_133866_",
  "_133867_", "_133868_", "_133869_", "_133870_", "_133871_", "_133872_", "_133873_", "_133874_",
  "_133875_", "_133876_", "_133877_"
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
