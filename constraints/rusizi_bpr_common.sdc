# Rusizi-BPR clock margins and boundary

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# Keep clocks ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition 60 [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% because their Liberty view is typical-only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# The hand-off timing views leave the clock ports undriven: a timing model would count the
# clock port's driving cell into every arc (about 25 ps), which the chip's own tree replaces
if {[info exists ::views_undriven_clocks] && $::views_undriven_clocks} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups by clock
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_inputs [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Set a port's budget against an ideal edge moved to the registers' mean arrival, the
# edge that the integration notes give the chip. A reference pin would launch and capture
# at that register's own early or late arrival, about 20 ps either side of the mean at the
# slow corner. A flow session that holds the slow and the fast corner takes -max from the
# slow one and -min from the fast one.
proc port_budget {command clock side budget ports} {
  set mean 0.0
  if {[info exists ::port_budget_corners]} {
    set mean [mean_clock_arrival $clock [dict get $::port_budget_corners $side]]
  } else {
    set mean [mean_clock_arrival $clock]
  }
  set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
  $command -clock $clock -$side $delay $ports
}
