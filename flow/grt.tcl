# Global route

source flow/setup.tcl
read_db $build/cts/cts.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
file mkdir $build/grt $build/reports

# Route signals on M2 to M7 and clocks on M6 and M7. On M5 and M6, the upper clock nets
# of two routed trees read 61 to 64 ps of slew at SS, over the 60 ps limit; the same tree
# routed on M6 and M7, whose wires have about 0.6 times M5's resistance, read 49.8 ps at
# its worst pin, an SRAM clock driver's output.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt

# Read the constraints once the wires are estimated, since the port budgets take the
# registers' mean clock arrival as they stand: read before, it lacked the wires and set
# every input's minimum delay about 80 ps early. Estimate again after the SDC's loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
keep_compare_margin
estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair on global-route parasitics with the clock tree held, then route the changed nets
# again. Hold keeps 15 ps, because the first routed block lost up to 11 ps of hold from
# these estimates to extraction; the post-route stage repairs what stays under 8 ps.
source flow/clock_cells.tcl
source flow/spare_cells.tcl
global_route -start_incremental
hold_clock_tree 1
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
hold_clock_tree 0
check_clock_tree_cells $build/cts/clock_cells.txt
check_spare_cells $build/place/spare_cells.txt
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
check_placement -verbose
write_db $build/grt/grt.odb

# Report timing on the repaired global route
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/grt_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
