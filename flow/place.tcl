# Placement

source flow/setup.tcl
read_db $build/pdn/pdn.odb
set_dont_use $dont_use_cells
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
file mkdir $build/place $build/reports

# Route signals on M2 to M7 and leave a quarter of each layer to the router's detours
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Place timing-driven
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
write_db $build/place/global.odb

# Give every load of a constant its own tie cell beside it. Synthesis ties the zero result
# bits and other constants to one cell, whose net then spans the die.
set lvt [string map {VT ""} [lindex $vt_flavours 0]]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$lvt/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$lvt/H

# Add the spare islands after the tie repair, which would give each spare input a tie
# cell of its own, and before the scan stitch, which takes the spare flops into the chains
source flow/spares.tcl
source flow/spare_cells.tcl
write_spare_cells $build/place/spare_cells.txt $record

source flow/scan_stitch.tcl

# Buffer every port but the clocks, and repair slew, capacitance and fanout. Both modes hold
# scan_en constant, so lift its case analysis while the repair sees its 11,000 loads.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, and tie the supply pins of the buffers that placement and repair added
detailed_placement
global_connect
check_placement -verbose
check_spare_cells $build/place/spare_cells.txt
write_db $build/place/placed.odb

# Report congestion from a global route, leaving out the unbuilt clock nets
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $build/reports/place_congestion.rpt

# Report timing at the slow corner and hold at the fast one on global-route parasitics,
# before the clock tree
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/place_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format end > $build/reports/place_setup_endpoints.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  > $build/reports/place_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area

# Draw the cells and macros, without wires
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Misc/Detailed view} true} $build/place/placed.png
