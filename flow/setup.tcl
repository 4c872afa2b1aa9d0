# Stage setup

set design rusizi_bpr
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set vt_flavours $::env(ASAP7_USE_VT)
set_thread_count $::env(THREADS)

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Liberty at the slow and fast corners, the same releases as the stock flow's
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# Take the port budgets' mean clock arrival from the slow corner for -max and the fast
# one for -min, since one session holds both
set ::port_budget_corners {max slow min fast}

# Cells kept out of mapping and repair, applied once a design is loaded
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Filler and decap cells of every flavour, for the route and finish stages
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}

# Hold the specification's 15% of the period (126 ps) of setup slack on the compare and
# select, where the ECO's tie-break goes: the flow times the winner register and its clock
# gate with 126 ps more than the SDC's 25 ps of setup uncertainty. Called after each
# read_sdc of a repair stage. The pins' hold uncertainty is set again to the SDC's 8 ps,
# because an uncertainty on a pin replaces the clock's for both checks: with the setup
# value alone the flow timed hold into the winner register 8 ps better than sign-off.
proc keep_compare_margin {} {
  set pins [get_pins -of_objects [get_cells {u_cost.u_winner_gate.u_icg u_cost.best_*}] -filter "name == CLK"]
  if {[llength $pins] < 2} {
    error "keep_compare_margin: the winner register and its clock gate are not found"
  }
  set_clock_uncertainty -setup 151 $pins
  set_clock_uncertainty -hold 8 $pins
}
