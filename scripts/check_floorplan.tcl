# Floorplan and scan check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/floorplan/floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/place/placed.odb"}]
set failures 0

proc check {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

proc open_block {path} {
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Inputs
set floorplan [open_block $floorplan_odb]
check input/floorplan [expr {$floorplan ne ""}] $floorplan_odb
set block [open_block $placed_odb]
check input/placed [expr {$block ne ""}] $placed_odb
set place_tcl flow/place.tcl
check input/flow [file exists $place_tcl] $place_tcl
if {$floorplan eq "" || $block eq "" || ![file exists $place_tcl]} {
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline: 1.3:1 within 0.02, long side vertical
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
check outline/ratio [expr {abs($ratio - 1.3) <= 0.02}] [format "%.3f (die %.2f x %.2f um)" $ratio $die_width $die_height]
check outline/vertical [expr {$die_height > $die_width}] "height [format %.2f $die_height] um over width [format %.2f $die_width] um"

# Utilization at the floorplan: cells, taps and macros over the core, 56% within one point
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
check utilization [expr {abs($utilization - 56.0) <= 1.0}] [format "%.1f%% of %.0f um2" $utilization $core_area]

# Macros: three stacks of four along the north edge of the core, in order and orientation
set core [$block getCoreArea]
set stacks {
  west MY {u_win_a_l0_left u_win_a_l0_right u_win_a_l1_left u_win_a_l1_right}
  middle R0 {u_win_b_l0_left u_win_b_l0_right u_win_b_l1_left u_win_b_l1_right}
  east R0 {u_orig u_pred_l1 u_pred_l0 u_target}
}
set stack_gap [expr {round(0.48 * $dbu)}]
set macro_boxes {}
set stack_x {}
foreach {side orientation wrappers} $stacks {
  set top [$core yMax]
  set x ""
  foreach wrapper $wrappers {
    set inst [$block findInst $wrapper.u_ram]
    if {$inst eq "NULL"} {
      check macro/$wrapper 0 "no instance $wrapper.u_ram"
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes $box
    if {$x eq ""} {
      set x [$box xMin]
    }
    set ok [expr {[$inst getOrient] eq $orientation && [$box yMax] == $top && [$box xMin] == $x
                  && [$inst isFixed]}]
    check macro/$wrapper $ok [format "%s at (%.2f, %.2f) um, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
    set top [expr {[$box yMin] - $stack_gap}]
  }
  dict set stack_x $side $x
}
if {[dict size $stack_x] == 3 && [llength $macro_boxes] == 12} {
  set width [[lindex $macro_boxes 0] getDX]
  check macro/west_flush [expr {[dict get $stack_x west] == [$core xMin]}] "bank a stack on the west core edge"
  check macro/east_flush [expr {[dict get $stack_x east] + $width == [$core xMax]}] "block buffer stack on the east core edge"
  set interpolation [um [expr {[dict get $stack_x middle] - [dict get $stack_x west] - $width}]]
  set satd [um [expr {[dict get $stack_x east] - [dict get $stack_x middle] - $width}]]
  set share [expr {$interpolation / ($interpolation + $satd)}]
  check channel/split [expr {abs($share - 52.0 / 97.0) <= 0.02}] \
    [format "interpolation %.2f um, SATD %.2f um, split %.3f against 52:45" $interpolation $satd $share]
}

# Keep-outs: no row and no standard cell within 3 um beside or 2 um below a macro
set halo_x [expr {round(3.0 * $dbu) - 1}]
set halo_y [expr {round(2.0 * $dbu) - 1}]
set rows_in_halo 0
set cells_in_halo 0
foreach box $macro_boxes {
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [$box yMax]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr rows_in_halo
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set c [$inst getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr cells_in_halo
    }
  }
}
check keepout/rows [expr {[llength $macro_boxes] == 12 && $rows_in_halo == 0}] "$rows_in_halo rows inside a macro keep-out"
check keepout/cells [expr {[llength $macro_boxes] == 12 && $cells_in_halo == 0}] "$cells_in_halo cells inside a macro keep-out"

# Pins by interface and edge
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {
  north {fill_*}
  west {pixel_phase job_* result_*}
  south {ring_* core_clk core_rst_n scan_*}
}
foreach {side patterns} $sides {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr total
        if {[edge_of $bterm] ne $side} {
          lappend wrong $name
        }
        break
      }
    }
  }
  set detail "$total pins ([join $patterns {, }]), [llength $wrong] elsewhere"
  if {[llength $wrong]} {
    append detail ": [join [lrange $wrong 0 4] {, }]"
  }
  check pins/$side [expr {$total > 0 && [llength $wrong] == 0}] $detail
}
set clock_box [[$block findBTerm core_clk] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
check pins/clock_middle [expr {abs($offset) <= 1.0 && [edge_of [$block findBTerm core_clk]] eq "south"}] [format "core_clk %.2f um from the middle of the south edge" $offset]

# Routing layers: the flow routes signals on M2 to M7, and nothing is wired above M7
set layers ""
set source [open $place_tcl]
foreach line [split [read $source] "\n"] {
  regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)} $line -> layers
}
close $source
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
check routing/layers [expr {$layers eq "M2-M7" && $high_wires == 0}] "signal layers '$layers' in $place_tcl, $high_wires wires above M7"

# Scan chains: nine, from scan_in[i] to scan_out[i] through SI and QN, chains 0 to 7 on
# core_clk and chain 8 on ring_clk
proc clock_port {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      return [clock_port [[$driver findITerm $input] getNet]]
    }
  }
  return none
}

# Find the next chain element on a net, through the buffers that repair put in: the SI pin of
# a scan flop, or the chain's scan_out port
proc next_in_chain {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return port
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL" && $length < 100000} {
    set next [next_in_chain $net "scan_out\[$index\]"]
    if {$next eq "port"} {
      return [list $length [lsort -unique $clocks]]
    }
    if {$next eq ""} {
      break
    }
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
    incr length
  }
  return [list 0 {}]
}

set chains 0
set stitched 0
for {set index 0} {$index < 9} {incr index} {
  lassign [trace_chain $index] length clocks
  set expected [expr {$index < 8 ? "core_clk" : "ring_clk"}]
  set ok [expr {$length > 0 && $clocks eq $expected}]
  if {$ok} {
    incr chains
    incr stitched $length
  }
  check scan/chain$index $ok "$length flops clocked from [join $clocks {, }]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check scan/chains [expr {$chains == 9 && $stitched == $scan_flops}] "$chains chains holding $stitched of $scan_flops scan flops"

# Supplies: every power and ground pin of every instance on VDD or VSS
set unconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
check supply/pins [expr {$supply_pins > 0 && $unconnected == 0}] "$unconnected of $supply_pins supply pins off VDD and VSS"

# Macros: inside the core and apart from each other
set outside 0
set overlaps 0
foreach box $macro_boxes {
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
for {set first 0} {$first < [llength $macro_boxes]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macro_boxes]} {incr second} {
    set a [lindex $macro_boxes $first]
    set b [lindex $macro_boxes $second]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check macro/legal [expr {[llength $macro_boxes] == 12 && $outside == 0 && $overlaps == 0}] "$outside macros outside the core, $overlaps overlapping pairs"

finish
