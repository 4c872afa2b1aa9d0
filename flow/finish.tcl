# Repair on extracted parasitics and final database

source flow/setup.tcl
read_db $build/route/routed.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
keep_compare_margin
source $platform/setRC.tcl
file mkdir $build/finish $build/reports
set_routing_layers -signal M2-M7 -clock M5-M6

# Time the routed block on extracted parasitics, as sign-off does. The extraction is read
# back from SPEF for each corner, since on its own it leaves the timer's nets without wires.
proc extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract $build/finish/routed.spef
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair the last misses of timing, slew and capacitance, if there are any: free the fill,
# repair with margin, and route every signal net again along fresh guides. The legalizer
# here may move any cell under its wires, which stopped an incremental detailed route at
# 2.7 million markers; the ECO stage locks the placed cells instead.
set block [ord::get_db_block]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max -0.01 -group_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max -0.01 -group_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "finish: setup misses $setup_misses, hold misses $hold_misses, slew misses $slew_misses, capacitance misses $capacitance_misses"
set repaired [expr {$setup_misses + $hold_misses + $slew_misses + $capacitance_misses > 0}]
if {$repaired} {
  remove_fillers
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  repair_timing -setup -setup_margin 5
  detailed_placement
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30
  detailed_route -save_guide_updates -output_drc $build/reports/finish_drc.rpt -verbose 1
}

# Write the database before extraction, which drops the router's patches
write_db $build/finish/final.odb
write_def $build/finish/final.def
write_verilog $build/finish/final.v

# Report timing on extracted parasitics at both corners
extract $build/finish/final.spef
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
