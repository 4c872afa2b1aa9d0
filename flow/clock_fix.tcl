# Post-route clock slew fix

# A full reroute after the post-route repair can lengthen a clock wire past the SDC's
# 60 ps clock-path slew limit. Split each such wire with a repeater halfway to its far
# loads, place the repeaters with every other cell locked, and write the database for an
# incremental route of the split nets.
source flow/setup.tcl
set source $::env(SOURCE_DIR)
set dir $::env(ROUTE_DIR)
read_db $source/final.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
read_spef -corner slow $source/final.spef
read_spef -corner fast $source/final.spef
set_routing_layers -signal M2-M7 -clock M5-M6
file mkdir $dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater BUFx12f_ASAP7_75t_[string map {VT ""} [lindex $vt_flavours 0]]

# Repair the clock wires whose loads see more than 55 ps at the slow corner, 5 ps under
# the limit
set target 55.0
set slow [sta::find_scene slow]
proc load_slew {pin} {
  global slow
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition [list $slow] max false 3])}]
    }
  }
  return $worst
}
sta::worst_slack_cmd max

set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[load_slew $pin] > $target} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend splits [list $net $far]
  }
}
puts "clock_fix: [llength $splits] clock nets with loads over $target ps at the slow corner"

global_route -start_incremental
set base_placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend base_placed $inst
  }
}

# Drive each such wire from the largest clock buffer: resize a smaller driver, the repair
# stages' wire buffers among them, or else give every load of a small net its own
# repeater halfway, so that the branches below stay balanced
set new_insts {}
set moved_insts {}
set changed_nets {}
foreach split $splits {
  lassign $split net far
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> flavour] && ![string match BUFx12f_* $master]} {
    puts "clock_fix: [$net getName], driver [$driver getName] resized from $master to BUFx12f_ASAP7_75t_$flavour"
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
    lappend moved_insts $driver
    lappend changed_nets $net [[$driver findITerm A] getNet]
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 4} {
    set loads $far
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    set load [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    puts [format "clock_fix: %s, repeater for %s at (%.1f, %.1f) um" [$net getName] $load $x $y]
    insert_buffer -buffer_cell $repeater -load_pins [list $load] -location [list $x $y] \
      -buffer_name clock_fix_repeater -net_name clock_fix
    set new_net [$iterm getNet]
    lappend changed_nets $new_net
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} {
        lappend new_insts [$other getInst]
      }
    }
  }
  lappend changed_nets $net
}
set new_insts [concat $new_insts $moved_insts]

if {[llength $new_insts]} {
  # Free the fill within 5 um of each repeater
  set reach [expr {5 * $dbu}]
  set freed 0
  foreach inst $base_placed {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach repeater_inst $new_insts {
      lassign [$repeater_inst getLocation] rx ry
      if {abs($x - $rx) <= $reach && abs($y - $ry) <= $reach} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  puts "clock_fix: $freed fill cells freed"

  # Legalize the repeaters only
  set base_placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      lappend base_placed $inst
    }
  }
  foreach inst $base_placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $base_placed {
    $inst setPlacementStatus PLACED
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# Leave a database to route only where something changed
file delete -force $dir/unchanged
if {![llength $new_insts]} {
  close [open $dir/unchanged w]
  puts "clock_fix: no clock wire over $target ps, the finished database stands"
  exit 0
}
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $dir/placed.odb
puts "clock_fix: [expr {[llength $new_insts] - [llength $moved_insts]}] repeaters added, [llength $moved_insts] drivers resized, [llength $changed_nets] nets to route again"
