# Final database after an incremental route

source flow/setup.tcl
set dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "$build/eco"}]
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build/final"}]
read_db $dir/routed.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
file mkdir $final $build/reports

# Tie the supplies and check the placement
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# Report timing on extracted parasitics at both corners, the compare first
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef -corner slow $final/final.spef
read_spef -corner fast $final/final.spef

# Read the constraints once the extraction is loaded, so that the port budgets count from
# the same register as in the post-route stage
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
report_checks -corner slow -path_delay max -through [get_pins u_cost.u_winner_gate.u_icg/ENA] \
  -fields {slew cap fanout} -format full_clock_expanded > $final/compare.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $final/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $final/hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
