# Repair on extracted parasitics and final database

source flow/setup.tcl
read_db $build/route/routed.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
file mkdir $build/final $build/reports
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
extract $build/final/routed.spef
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair the last misses in place: free the fill, repair, and route the changed nets again.
# Hold repair runs first because the extracted tree has more skew than the estimates.
remove_fillers
set block [ord::get_db_block]

# Record each routed net's pins and where they sit
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] @ [[$iterm getInst] getLocation]
  }]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
repair_timing -setup -setup_margin 0
detailed_placement
global_connect

# Take the wires off every net whose pins changed or moved, so that the router redoes them
set rerouted 0
dict for {name pins} $routed_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] eq $pins} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "finish: wires of $rerouted nets removed for rerouting"
global_route -end_incremental
detailed_route -save_guide_updates -output_drc $build/reports/finish_drc.rpt -verbose 1

# Fill the rows again and tie the supplies
set fillers {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# Report timing on extracted parasitics at both corners
extract $build/final/final.spef
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
