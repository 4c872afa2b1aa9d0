# Rusizi-BPR sign-off configuration
include = ["signoff/rusizi_bpr.limits.toml", "signoff/rusizi_bpr.sources.toml"]
design = "design.json"

[files]
synth = "build/rusizi_bpr/synth/1_synth.v"
odb = "build/rusizi_bpr/final/final.odb"
gds = "build/rusizi_bpr/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rusizi_bpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rusizi_bpr_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"
