# Session setup for the hand-off views

source scripts/view_liberty.tcl

# Read the Liberty of one corner, then the design from a database or a netlist
proc read_view_design {platform tag flavours design source} {
  read_view_liberty $platform $tag $flavours
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_verilog $source
    link_design $design
  }
}

# Constrain as sign-off does: the built tree, clocks propagated, on-chip variation, and
# recovery, removal and clock gating checks
proc constrain_view {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
