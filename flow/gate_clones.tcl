# Clock gate clones

# Split each clock gate that drives more than 200 registers into clones of at most 128
# registers, each beside its own group. The tree builder takes a gate as one sink and
# balances the subtree under it only coarsely, so the registers of the four large gates
# (896 and 1,216 each) sat at another depth than the ungated ones. Groups are found by
# halving the registers along the longer side of their spread until each fits.
set clone_threshold 200
set clone_size 128

proc clock_pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $x $y
}

proc split_group {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  concat [split_group [lrange $points 0 [expr {$middle - 1}]] $size] [split_group [lrange $points $middle end] $size]
}

set block [ord::get_db_block]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set points [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] ? [clock_pin_point $iterm] : [continue]}
  }]
  if {[llength $points] <= $clone_threshold} {
    continue
  }
  set groups [split_group $points $clone_size]

  # Keep the first group on the gate, and move the gate to that group's centre
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone$index"]
    [$clone findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
  puts "gate_clones: [$gate getName] split into [llength $groups] gates for [llength $points] registers"
}
puts "gate_clones: $clones clones added"

# Buffer the enables, each of which now spans its clones, while the gates are still free:
# once the tree is held, a repair can insert no buffer in front of a gate's pin. Lift
# the test enable's case analysis, as the placement stage does, so that its new loads
# are seen too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
