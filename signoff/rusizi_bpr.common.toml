# Rusizi-BPR sign-off settings shared by the base and ECO revisions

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

[[allow]]
what = "constant_output"
names = ["result_data[69]", "result_data[70]", "result_data[71]", "result_data[72]",
  "result_data[73]", "result_data[74]", "result_data[75]", "result_data[76]", "result_data[77]",
  "result_data[78]", "result_data[79]", "result_data[80]", "result_data[81]", "result_data[82]",
  "result_data[83]", "result_data[84]", "result_data[85]", "result_data[86]", "result_data[87]",
  "result_data[88]", "result_data[89]", "result_data[90]", "result_data[91]", "result_data[92]",
  "result_data[93]", "result_data[94]", "result_data[95]"]
reason = "result bits 95 to 69 are zero in every revision (Rusizi-BPR interface, result port)"

[[allow]]
what = "unread_input"
names = ["fill_tdata[240]", "fill_tdata[241]", "fill_tdata[242]", "fill_tdata[243]", "fill_tdata[244]",
  "fill_tdata[245]", "fill_tdata[246]", "fill_tdata[247]", "fill_tdata[248]", "fill_tdata[249]",
  "fill_tdata[250]", "fill_tdata[251]", "fill_tdata[252]", "fill_tdata[253]", "fill_tdata[254]",
  "fill_tdata[255]"]
reason = "a fill beat carries at most 24 samples in bits 239 to 0, and the bits above are ignored (Rusizi-BPR interface, fill port)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer, then a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage", "u_ring_rst_core_sync.stage"]
modes = ["func"]
reason = "asynchronous ring reset into two-flop synchronizers, on ring_clk for the ring's synchronous reset and on core_clk to hold off the settings transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_ack", "u_ring.settings_request", "u_ring.settings_valid", "u_ring.status_ack", "u_ring.status_request", "u_ring.status_wanted"]
reason = "request and acknowledge of the four-phase handshakes that carry the settings snapshot and the status word"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_lambda", "u_ring.settings_pass_cap"]
to = ["u_ring.lambda", "u_ring.pass_cap_minus_one"]
reason = "settings snapshot, held stable from request to acknowledge and captured in the core domain under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_snapshot"]
to = ["u_ring.status_register"]
reason = "status word, held stable from request to acknowledge and captured in the ring domain under the synchronized request"
