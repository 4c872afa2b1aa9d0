# Detailed route, fill and final database

source flow/setup.tcl
read_db $build/grt/grt.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
file mkdir $build/route $build/final $build/reports

# Fill the rows ahead of routing, so that the router sees the decaps' shapes, and tie their supplies
set lvt [string map {VT ""} [lindex $vt_flavours 0]]
filler_placement [list FILLERxp5_ASAP7_75t_$lvt FILLER_ASAP7_75t_$lvt DECAPx1_ASAP7_75t_$lvt \
  DECAPx2_ASAP7_75t_$lvt DECAPx4_ASAP7_75t_$lvt DECAPx6_ASAP7_75t_$lvt DECAPx10_ASAP7_75t_$lvt]
global_connect
check_placement -verbose

# Guides come from a fresh global route of the repaired placement
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates \
  -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/route/routed.odb

write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v
write_verilog -include_pwr_gnd $build/final/final_pg.v

# Report timing on extracted parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
