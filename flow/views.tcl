# Hand-off views of one corner

# Each corner is written in a session of its own, because with both corners loaded the
# fast timing model takes the slow clock-to-output delays and hides hold at the top.
set design rusizi_bpr
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)
file mkdir $build/views

# Read the routed block and the Liberty of this corner alone
read_db $build/final/final.odb
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Time the built tree in the functional mode
# with the clock ports undriven, since the model would count their driving cell into
# every arc (a later set_drive leaves a driving cell in place)
set ::clock_tree_built 1
set ::views_undriven_clocks 1
read_sdc constraints/${design}_func.sdc

# Extract and write the parasitics, and read them back: on its own the extraction leaves
# the timer's nets without wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
report_wns -max
report_wns -min

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/${design}.lef
}
