# Hand-off views of one mode and corner

# Each mode and corner is written in a session of its own, because with several corners
# loaded the fast timing model takes the slow clock-to-output delays and hides hold at the top.
set design rusizi_bpr
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set spef $build/views/${design}_$corner.spef
set_thread_count $::env(THREADS)
file mkdir $build/views
puts "views: mode $mode, corner $corner ($tag)"

# Read the Liberty of this corner alone and the routed block
source $platform/liberty_suppressions.tcl
source scripts/view_session.tcl
read_view_design $platform $tag $::env(ASAP7_USE_VT) $design $build/final/final.odb

# Extract and write the parasitics in mode func, and read them back: on its own the
# extraction leaves the timer's nets without wires. The kit has one set of extraction
# rules, so every corner gets the same parasitics, as in sign-off.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Time the built tree with the clock ports undriven, since the model would count their
# driving cell into every arc (a later set_drive leaves a driving cell in place). The
# parasitics come first, so that the port budgets' mean arrival counts the wires, and
# are read again after the SDC's loads.
set ::views_undriven_clocks 1
constrain_view constraints/${design}_$mode.sdc
read_spef $spef

# Write the timing model, whose clock pins carry the tree's insertion as clock tree paths
write_timing_model -library_name ${design}_${mode}_$corner $build/views/${design}_${mode}_$corner.lib
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Report the registers' mean clock arrival, which lies between the model's clock tree paths
foreach clock {core_clk ring_clk} {
  puts [format "views: %s mean register arrival %.1f ps, clock port undriven" $clock [mean_clock_arrival $clock]]
}

# Write the abstract once, with the slow corner
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/${design}.lef
}
