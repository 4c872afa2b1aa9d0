# Rusizi-BPR sign-off configuration
include = ["signoff/rusizi_bpr.limits.toml", "signoff/rusizi_bpr.sources.toml", "signoff/rusizi_bpr.common.toml"]
design = "design.json"

[vars]
build = "build/rusizi_bpr"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

[[allow]]
what = "constant_output"
names = ["result_data[66]", "result_data[67]", "result_data[68]"]
reason = "result bits 68 to 66 are zero in this revision, and only the metal-only revision carries LAST_MOVE in them (Rusizi-BPR interface, sections result port and Metal-only revision)"
