# Rusizi-BPR resets and clock-domain crossings

set crossing_bound [get_property [get_clocks core_clk] period]

# First stage of every two-flop synchronizer
set sync_inputs [get_pins -hierarchical *_sync.stage*/D]

# Bound each reset to its synchronizer within one core_clk period, as no clock times it
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n] -to $sync_inputs
# Drop hold on the reset, which is asynchronous to both clocks
set_false_path -hold -from [get_ports core_rst_n] -to $sync_inputs
# Bound each reset to its synchronizer within one core_clk period, as no clock times it
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n] -to $sync_inputs
# Drop hold on the reset, which is asynchronous to both clocks
set_false_path -hold -from [get_ports ring_rst_n] -to $sync_inputs

# Bound the handshakes into the synchronizers within one core_clk period, as the clocks are unrelated
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $sync_inputs
# Drop hold between the unrelated clocks, which the synchronizer absorbs
set_false_path -hold -from [get_clocks ring_clk] -to $sync_inputs
# Bound the handshakes into the synchronizers within one core_clk period, as the clocks are unrelated
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $sync_inputs
# Drop hold between the unrelated clocks, which the synchronizer absorbs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Held snapshots, which stay still from before the request until after the acknowledge
set settings_snapshot [get_pins -hierarchical {u_ring.settings_lambda*/CLK u_ring.settings_pass_cap*/CLK}]
set status_snapshot [get_pins -hierarchical u_ring.status_snapshot*/CLK]

# Bound the settings snapshot into the core within one core_clk period, as it is read only after the synchronized request
set_max_delay -ignore_clock_latency $crossing_bound -from $settings_snapshot -to [get_clocks core_clk]
# Drop hold on the settings snapshot, which is still whenever the core samples it
set_false_path -hold -from $settings_snapshot -to [get_clocks core_clk]
# Bound the status snapshot into the ring within one core_clk period, as it is read only after the synchronized request
set_max_delay -ignore_clock_latency $crossing_bound -from $status_snapshot -to [get_clocks ring_clk]
# Drop hold on the status snapshot, which is still whenever the ring samples it
set_false_path -hold -from $status_snapshot -to [get_clocks ring_clk]
