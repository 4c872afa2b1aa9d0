# Spare cells

# Island contents: the kinds that a late change of a field, a compare, a ring register bit
# or a hold path takes. The kit has no 2:1 mux, so each held flop takes an AO22 and an
# inverter. One tie cell of each value feeds every input of its island.
set spare_kinds {
  flop SDFHx1_ASAP7_75t_L 2
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 1
  aoi AOI22x1_ASAP7_75t_L 1
  oai OAI22x1_ASAP7_75t_L 1
  ao AO22x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  xor XOR2x1_ASAP7_75t_L 1
  buf BUFx4f_ASAP7_75t_L 1
  delay HB1xp67_ASAP7_75t_R 1
}
set spare_pitch 25.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Find the stacks from the macros, west to east
set stacks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend stacks [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $stacks] != 3} {
  error "spares: expected three macro stacks, found [dict size $stacks]"
}
set stack_boxes {}
foreach x [lsort -integer [dict keys $stacks]] {
  set boxes [dict get $stacks $x]
  lappend stack_boxes [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu)}]]
}

# Regions for the pitch grid: the street under the stacks and the two channels between them
lassign $core_box core_x0 core_y0 core_x1 core_y1
set street_top [tcl::mathfunc::min {*}[lmap box $stack_boxes {lindex $box 1}]]
set regions [list street [list $core_x0 $core_y0 $core_x1 $street_top]]
foreach name {interpolation satd} west [lrange $stack_boxes 0 1] east [lrange $stack_boxes 1 2] {
  lappend regions $name [list [lindex $west 2] $street_top [lindex $east 0] $core_y1]
}

# Lay island centres on the pitch over each region
set islands {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
  puts [format "spares: %s from (%.1f %.1f) to (%.1f %.1f) um, %d by %d islands" $name $x0 $y0 $x1 $y1 $columns $rows]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend islands [list $name \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# Add denser islands about the control registers, on a ring round their centroid, and
# along the port registers, which stand in a column under their pins
proc group_registers {pattern} {
  global block dbu
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {![llength $points]} {
    error "spares: no register matches $pattern"
  }
  return $points
}

set dense_groups {
  cost u_cost.* 4 ring
  sequencer u_seq.state* 3 ring
  ring u_ring.* 3 ring
  job u_seq.job_data_q* 2 column
  result u_seq.result_data* 3 column
}
foreach {name pattern count shape} $dense_groups {
  set points [group_registers $pattern]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  for {set index 0} {$index < $count} {incr index} {
    if {$shape eq "ring"} {
      set angle [expr {2.0 * acos(-1) * ($index + 0.5) / $count}]
      set island_x [expr {$x + 8.0 * cos($angle)}]
      set island_y [expr {$y + 8.0 * sin($angle)}]
    } else {
      set island_x [expr {$x + 4.0}]
      set island_y [lindex $ys [expr {int(($index + 0.5) * [llength $ys] / $count)}]]
    }
    set island_x [expr {min(max($island_x, $core_x0 + 3.0), $core_x1 - 3.0)}]
    set island_y [expr {min(max($island_y, $core_y0 + 3.0), $core_y1 - 3.0)}]
    lappend islands [list $name $island_x $island_y]
  }
}

# Clock a spare flop on ring_clk in the ring slave and ungated elsewhere, the result
# registers included. Behind a clock gate a spare's next state would hold its own unknown
# state, which the sign-off equivalence check cannot decide, so a result bit taken from a
# spare loads through an AO22 and an inverter instead.
set ring_clock [$block findNet ring_clk]
set core_clock [$block findNet core_clk]
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_pin getNet]]
  }
}

proc island_clock {region x y} {
  global registers ring_clock core_clock
  if {$region eq "ring"} {
    return $ring_clock
  }
  set near [lrange [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]] 0 15]
  set ring_votes [llength [lsearch -all -index 1 $near $ring_clock]]
  expr {$ring_votes > [llength $near] / 2 ? $ring_clock : $core_clock}
}

# Take the scan enable net of the stitched flops
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "spares: no scan flop with a scan enable net"
}

# Place each island's cells in two rows about its centre and tie their inputs
proc make_spare {name master_name x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set record {}
set island_index 0
set clock_counts [dict create]
foreach island $islands {
  lassign $island region x y
  set prefix [format "spare_%02d" $island_index]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  [[make_spare ${prefix}_tiehi TIEHIx1_ASAP7_75t_L [expr {$x - 2.0}] $y] findITerm H] connect $high
  [[make_spare ${prefix}_tielo TIELOx1_ASAP7_75t_L [expr {$x - 2.0}] [expr {$y + 0.27}]] findITerm L] connect $low
  lappend record [list ${prefix}_tiehi TIEHIx1_ASAP7_75t_L $region] [list ${prefix}_tielo TIELOx1_ASAP7_75t_L $region]
  set clock [island_clock $region $x $y]
  dict incr clock_counts [$clock getName]
  set slot 0
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_$kind$index
      set inst [make_spare $name $master [expr {$x - 1.0 + ($slot % 7) * 0.6}] [expr {$y + ($slot / 7) * 0.27}]]
      incr slot
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect [expr {$kind eq "nor" ? $high : $low}] }
        }
      }
      lappend record [list $name $master $region]
    }
  }
  incr island_index
}

# Tie the spares' supply pins first, since global_connect skips a dont-touch cell. Then
# keep repair off the spare gates and tie nets. Spare flops stay free, because the tree
# builder stops at a dont-touch sink.
global_connect
foreach entry $record {
  lassign $entry name master
  if {![string match SDF* $master]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_high [$net getName]] || [string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set area 0.0
foreach entry $record {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d islands, %d cells, %.1f um2" $island_index [llength $record] $area]
dict for {name count} $clock_counts {
  puts "spares: $count islands clocked from $name"
}
