# Rusizi-BPR resets and clock-domain crossings

set crossing_bound [get_property [get_clocks core_clk] period]

# First stage of every two-flop synchronizer
set sync_inputs [get_pins -hierarchical *_sync.stage*/D]

# Bound each reset into its synchronizer to one core_clk period; the reset is asynchronous, so it has no hold relation
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n] -to $sync_inputs
set_false_path -hold -from [get_ports core_rst_n] -to $sync_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n] -to $sync_inputs
set_false_path -hold -from [get_ports ring_rst_n] -to $sync_inputs

# Bound the handshake signals into the synchronizers to one core_clk period; the clocks are unrelated, so hold does not apply
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $sync_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Bound the held snapshots to one core_clk period; they stay still from before the request until after the acknowledge
set settings_snapshot [get_pins -hierarchical {u_ring.settings_lambda*/CLK u_ring.settings_pass_cap*/CLK}]
set status_snapshot [get_pins -hierarchical u_ring.status_snapshot*/CLK]
set_max_delay -ignore_clock_latency $crossing_bound -from $settings_snapshot -to [get_clocks core_clk]
set_false_path -hold -from $settings_snapshot -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from $status_snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $status_snapshot -to [get_clocks ring_clk]
