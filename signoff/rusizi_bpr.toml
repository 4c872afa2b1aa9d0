# Rusizi-BPR sign-off configuration
include = ["signoff/rusizi_bpr.limits.toml", "signoff/rusizi_bpr.sources.toml", "signoff/rusizi_bpr.common.toml"]
design = "design.json"

[vars]
build = "build/rusizi_bpr"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"
