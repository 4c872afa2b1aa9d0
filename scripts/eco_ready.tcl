# ECO readiness check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $odb].spef"}]
set report_file $build/reports/eco_ready.rpt
source [file join [file dirname [info script]] check_items.tcl]
fconfigure stdout -buffering line

# Open the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
say "ECO readiness of $odb"
say "Parasitics from $spef, slow corner, func mode"

# Check the inputs
check input/database [file exists $odb] $odb
check input/parasitics [file exists $spef] $spef
if {$failures} {
  finish eco_ready
}

# Load the database in func mode with the built tree, and its parasitics at the slow corner
source flow/setup.tcl
puts "eco_ready: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
puts "eco_ready: reading $spef"
read_spef -corner slow $spef
set slow [sta::find_scene slow]

# Measure in um between cell centres
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc short_name {name} {
  regsub {\$_.*$} [string map {\\ ""} $name] ""
}

# Find the winner clock gate and the registers that it clocks, through the tree's buffers
puts "eco_ready: finding the winner registers"
set gates [get_cells -quiet -filter "ref_name =~ ICG*" u_cost.u_winner_gate.*]
check winner/gate [expr {[llength $gates] == 1}] \
  "[llength $gates] clock gate(s) under u_cost.u_winner_gate: [join [lmap gate $gates {get_full_name $gate}] {, }]"
if {[llength $gates] != 1} {
  finish eco_ready
}
set gate [lindex $gates 0]
set gate_name [get_full_name $gate]

set winners {}
set leaves {}
set pending [get_pins -of_objects $gate -filter "direction == output"]
while {[llength $pending]} {
  set pending [lassign $pending output]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $load is_register_clock]} {
      lappend winners $cell
      dict incr leaves [get_full_name $net]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
set groups {}
set strays {}
foreach cell $winners {
  set name [short_name [get_full_name $cell]]
  regsub {\[\d+\]$} $name "" group
  dict incr groups $group
  if {![string match u_cost.best_* $name]} {
    lappend strays $name
  }
}
set counts [lmap {group count} [lsort -stride 2 $groups] {string cat "$count $group"}]
check winner/registers [expr {[llength $winners] > 0 && [llength $strays] == 0}] \
  [string trimright "[llength $winners] registers on $gate_name in [dict size $leaves] leaves ([join $counts {, }]) [join $strays {, }]"]
if {![llength $winners]} {
  finish eco_ready
}
set winner_insts [lmap cell $winners {sta::sta_to_db_inst $cell}]
set winner_centres [lmap inst $winner_insts {centre $inst}]

# End the compare and select at the winner D pins and the gate's enable
say ""
say "Compare and select"
set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
set data_pins [get_pins -of_objects $winners -filter "lib_pin_name == D"]
set endpoints [concat $data_pins $enable]

# Take the compare cells from the fan-in cone of those ends, back to the nearest
# registers. The cone is kept to the cost unit by dropping what only a register outside
# u_cost reaches, because combinational cells lose their module's name in the flat netlist.
puts "eco_ready: tracing the compare cells"
set starts [get_fanin -to $endpoints -flat -only_cells -startpoints_only]
set unit_starts {}
set other_starts {}
foreach cell $starts {
  if {[string match u_cost.* [get_full_name $cell]]} {
    lappend unit_starts $cell
  } else {
    lappend other_starts [short_name [get_full_name $cell]]
  }
}
set reached {}
if {[llength $unit_starts]} {
  foreach cell [get_fanout -from [get_pins -of_objects $unit_starts -filter "direction == output"] -flat -only_cells] {
    dict set reached [get_full_name $cell] 1
  }
}
set compare_cells {}
foreach cell [get_fanin -to $endpoints -flat -only_cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential] && [dict exists $reached [get_full_name $cell]]} {
    lappend compare_cells $cell
  }
}
set compare [lmap cell $compare_cells {sta::sta_to_db_inst $cell}]
check compare/cone [expr {[llength $compare] > 0}] \
  [string trimright "[llength $compare] cells from [llength $unit_starts] u_cost registers, [llength $other_starts] start points outside u_cost [join [lrange $other_starts 0 4] {, }]"]
if {![llength $compare]} {
  finish eco_ready
}

# Check that every net of the cone carries wire parasitics
set bare {}
set cone_nets [get_nets -of_objects [get_pins -of_objects $compare_cells]]
foreach net $cone_nets {
  if {[$net wire_capacitance $slow max] <= 0.0} {
    lappend bare [get_full_name $net]
  }
}
check compare/parasitics [expr {[llength $bare] == 0}] \
  [string trimright "[llength $bare] of [llength $cone_nets] nets of the cone without wire capacitance [join [lrange $bare 0 4] {, }]"]

# Time every path to those ends at the slow corner
puts "eco_ready: timing the compare and select"
set period [get_property [get_clocks core_clk] period]
set margin [expr {0.15 * $period}]
set ends [find_timing_paths -corner slow -path_delay max -to $endpoints -group_path_count 1000 -endpoint_path_count 1]
set worst ""
set worst_data ""
foreach end $ends {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  if {$worst eq "" || $slack < [get_property $worst slack]} {
    set worst $end
  }
  if {[get_property $end endpoint] ne $enable && ($worst_data eq "" || $slack < [get_property $worst_data slack])} {
    set worst_data $end
  }
}
check compare/endpoints [expr {[llength $enable] == 1 && [llength $data_pins] == [llength $winners] && [llength $ends] == [llength $endpoints]}] \
  "[llength $ends] of [llength $endpoints] endpoints timed ([llength $data_pins] D pins and the gate's enable)"
if {$worst_data ne ""} {
  say [format "  Worst path to a D pin: %s to %s, slack %.1f ps" [get_full_name [get_property $worst_data startpoint]] \
    [get_full_name [get_property $worst_data endpoint]] [get_property $worst_data slack]]
}
if {$worst eq ""} {
  check compare/slack 0 "no timed path ends at the winner registers or at the gate's enable"
} else {
  set slack [get_property $worst slack]
  say [format "  Worst path: %s to %s, slack %.1f ps" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] $slack]
  check compare/slack [expr {$slack >= $margin}] \
    [format "%.1f ps at the slow corner, at least %.1f ps (15%% of %.0f ps)" $slack $margin $period]
  sta::redirect_string_begin
  report_checks -corner slow -path_delay max -to [get_property $worst endpoint] -format full_clock_expanded \
    -fields {slew cap fanout}
  puts $report [sta::redirect_string_end]
}

# Collect what blocks placement near the cone. The flow's fill and decap cells do not,
# because the ECO removes them.
puts "eco_ready: counting free sites near the compare cells"
say ""
say "Room near the compare cells"
set reach 10.0
set reach_dbu [expr {$reach * $dbu}]
set boxes [lmap inst $compare {$inst getBBox}]
set region_low_x [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $reach_dbu}]
set region_low_y [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $reach_dbu}]
set region_high_x [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $reach_dbu}]
set region_high_y [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $reach_dbu}]
set blockers {}
set spacers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock] && [$inst getHalo] ne "NULL"} {
    set halo [$inst getHalo]
    set area [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $area low_x low_y high_x high_y
  if {$high_x <= $region_low_x || $low_x >= $region_high_x || $high_y <= $region_low_y || $low_y >= $region_high_y} {
    continue
  }
  if {[$master getName] in $filler_cells} {
    lappend spacers $area
  } else {
    lappend blockers $area
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval first last
    if {[llength $merged] && $first <= [lindex $merged end 1] + 1} {
      lset merged end 1 [expr {max([lindex $merged end 1], $last)}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

proc subtract {intervals holes} {
  set result {}
  foreach interval $intervals {
    lassign $interval first last
    foreach hole $holes {
      lassign $hole hole_first hole_last
      if {$hole_last < $first || $hole_first > $last} {
        continue
      }
      if {$hole_first > $first} {
        lappend result [list $first [expr {$hole_first - 1}]]
      }
      set first [expr {$hole_last + 1}]
      if {$first > $last} {
        break
      }
    }
    if {$first <= $last} {
      lappend result [list $first $last]
    }
  }
  return $result
}

# Give the sites of a row that a list of areas covers
proc covered_sites {areas row_low row_high origin pitch count} {
  set sites {}
  foreach area $areas {
    lassign $area low_x low_y high_x high_y
    if {$high_y <= $row_low || $low_y >= $row_high} {
      continue
    }
    set first [expr {max(0, int(floor(($low_x - $origin) / double($pitch))))}]
    set last [expr {min($count - 1, int(ceil(($high_x - $origin) / double($pitch))) - 1)}]
    if {$first <= $last} {
      lappend sites [list $first $last]
    }
  }
  merge $sites
}

# Find the free runs of sites whose centre lies within reach of a compare cell
set runs {}
set near_sites 0
set near_rows 0
set free_sites 0
set empty_sites 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_low [$row_box yMin]
  set row_high [$row_box yMax]
  if {$row_high <= $region_low_y || $row_low >= $region_high_y} {
    continue
  }
  lassign [$row getOrigin] origin
  set pitch [$row getSpacing]
  set count [$row getSiteCount]
  set half_site [expr {[[$row getSite] getWidth] / 2.0}]
  set row_centre [expr {($row_low + $row_high) / 2.0}]
  set wanted {}
  foreach box $boxes {
    set gap [expr {max(0, [$box yMin] - $row_centre, $row_centre - [$box yMax])}]
    if {$gap > $reach_dbu} {
      continue
    }
    set half_span [expr {sqrt($reach_dbu * $reach_dbu - $gap * $gap)}]
    set first [expr {max(0, int(ceil(([$box xMin] - $half_span - $origin - $half_site) / $pitch)))}]
    set last [expr {min($count - 1, int(floor(([$box xMax] + $half_span - $origin - $half_site) / $pitch)))}]
    if {$first <= $last} {
      lappend wanted [list $first $last]
    }
  }
  if {![llength $wanted]} {
    continue
  }
  set wanted [merge $wanted]
  incr near_rows
  foreach interval $wanted {
    incr near_sites [expr {[lindex $interval 1] - [lindex $interval 0] + 1}]
  }
  set free [subtract $wanted [covered_sites $blockers $row_low $row_high $origin $pitch $count]]
  foreach interval $free {
    lassign $interval first last
    incr free_sites [expr {$last - $first + 1}]
    lappend runs [list [expr {$last - $first + 1}] [um [expr {$origin + $first * $pitch}]] [um $row_centre] [um $pitch]]
  }
  foreach interval [subtract $free [covered_sites $spacers $row_low $row_high $origin $pitch $count]] {
    incr empty_sites [expr {[lindex $interval 1] - [lindex $interval 0] + 1}]
  }
}

# Size the new cells in sites: a gate as an AOI21, a flop as the scan flop that the winner
# registers use
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gate_master [[ord::get_db] findMaster AOI21x1_ASAP7_75t_R]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
check room/sizes [expr {$gate_master ne "NULL" && $flop_master ne "NULL"}] \
  "AOI21x1_ASAP7_75t_R for a gate, SDFHx1_ASAP7_75t_R for a flop"
if {$gate_master eq "NULL" || $flop_master eq "NULL"} {
  finish eco_ready
}
set gate_sites [expr {[$gate_master getWidth] / $site_width}]
set flop_sites [expr {[$flop_master getWidth] / $site_width}]
set compare_sites [tcl::mathop::+ 0 {*}[lmap inst $compare {expr {[[$inst getMaster] getWidth] / $site_width}}]]

# Put the five flops in the runs nearest the winner registers, then count gates in the rest
set new_flops 5
set new_gates 60
set remaining [lmap run $runs {lindex $run 0}]
set candidates {}
set index 0
foreach run $runs {
  lassign $run length x y pitch
  if {$length >= $flop_sites} {
    set slot [list [expr {$x + $flop_sites * $pitch / 2.0}] $y]
    lappend candidates [list [tcl::mathfunc::min {*}[lmap point $winner_centres {distance $slot $point}]] $index]
  }
  incr index
}
set slots {}
foreach candidate [lsort -real -index 0 $candidates] {
  set index [lindex $candidate 1]
  lassign [lindex $runs $index] length x y pitch
  while {[llength $slots] < $new_flops && [lindex $remaining $index] >= $flop_sites} {
    set offset [expr {$length - [lindex $remaining $index]}]
    lappend slots [list [expr {$x + ($offset + $flop_sites / 2.0) * $pitch}] $y]
    lset remaining $index [expr {[lindex $remaining $index] - $flop_sites}]
  }
}
set gate_slots [tcl::mathop::+ 0 {*}[lmap length $remaining {expr {$length / $gate_sites}}]]
set slot_reach [expr {[llength $slots] ? [tcl::mathfunc::max {*}[lmap slot $slots {
  tcl::mathfunc::min {*}[lmap point $winner_centres {distance $slot $point}]}]] : 0.0}]

set site_area [expr {[um $site_width] * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
say [format "  %d compare cells (%d sites, %.1f sites a cell), in %.1f to %.1f um by %.1f to %.1f um" \
  [llength $compare] $compare_sites [expr {double($compare_sites) / [llength $compare]}] \
  [um [expr {$region_low_x + $reach_dbu}]] [um [expr {$region_high_x - $reach_dbu}]] \
  [um [expr {$region_low_y + $reach_dbu}]] [um [expr {$region_high_y - $reach_dbu}]]]
say [format "  %d sites in %d rows have their centre within %.0f um of a compare cell" $near_sites $near_rows $reach]
say [format "  %d of them are free (%.1f um2): %d empty and %d under fill or decap, in %d runs of up to %d sites" \
  $free_sites [expr {$free_sites * $site_area}] $empty_sites [expr {$free_sites - $empty_sites}] \
  [llength $runs] [tcl::mathfunc::max 0 {*}[lmap run $runs {lindex $run 0}]]]
say [format "  A gate takes %d sites and a flop %d. %d runs hold a flop." $gate_sites $flop_sites [llength $candidates]]
say [format "  %d flops placed within %.1f um of a winner register, then room for %d gates" \
  [llength $slots] $slot_reach $gate_slots]
check room/cells [expr {[llength $slots] == $new_flops && $gate_slots >= $new_gates}] \
  "[llength $slots] flops and $gate_slots gates fit, at least $new_flops and $new_gates wanted"

# Measure the winner leaves with five more sinks by the clock check's own estimate, in an
# OpenROAD session of its own. Its report goes to a folder of this check's, to leave the
# clock check's report alone.
puts "eco_ready: measuring the winner clock leaves with the clock check"
say ""
say "Winner clock leaves, slow corner"
say "  The clock check's estimate: the leaf driver's slew into the leaf's lumped load with and without"
say "  five more SDFHx1 clock pins, added to the slew measured on the leaf's own parasitics"
set slew_limit 60.0
set clock_build $build/eco_ready
file mkdir $clock_build/reports
file delete $clock_build/reports/clocks.rpt
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set clock_check [file join [file dirname [info script]] check_clocks.tcl]
set session [open "|env CLOCK_MODE=func BUILD=$clock_build ODB=$odb LIMIT_PS=$slew_limit $openroad -no_init -exit $clock_check 2>@1"]
set measured {}
set ended ""
while {[gets $session line] >= 0} {
  if {![string match {\[INFO*} $line] && ![string match {\[WARNING*} $line]} {
    puts "  check_clocks| $line"
  }
  if {[regexp {^(PASS|FAIL) winner/leaf/(\S+): (\d+) loads, ([0-9.]+) ps now, ([0-9.]+) ps with five more sinks, limit ([0-9.]+) ps$} \
    $line -> verdict leaf loads now after limit]} {
    dict set measured $leaf [list $loads $now $after $limit]
  } elseif {[regexp {^check_clocks: mode func: } $line]} {
    set ended $line
  }
}
set status 0
if {[catch {close $session}]} {
  set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "an error"}]
}
check clock/session [expr {$ended ne ""}] "clock check in func mode, exit status $status: [expr {$ended eq {} ? {no end line} : $ended}]"
check clock/leaves [expr {[lsort [dict keys $measured]] eq [lsort [dict keys $leaves]]}] \
  "[dict size $measured] leaves measured by the clock check, [dict size $leaves] found here"
say [format "  %-56s %5s %9s %9s %9s" Leaf Loads Winners "Slew (ps)" "+5 (ps)"]
dict for {leaf entry} $measured {
  lassign $entry loads now after limit
  set on_leaf [expr {[dict exists $leaves $leaf] ? [dict get $leaves $leaf] : 0}]
  say [format "  %-56s %5d %9d %9.1f %9.1f" $leaf $loads $on_leaf $now $after]
  check clock/leaf/$leaf [expr {$after <= $slew_limit && $limit == $slew_limit}] \
    [format "%.1f ps with five more sinks, limit %.1f ps" $after $slew_limit]
}

# Walk every scan chain from its scan input, through buffers and inverters, to its scan output
puts "eco_ready: walking the scan chains"
say ""
say "Scan chains at the winner registers"

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chains {}
set broken {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set net [$port getNet]
  set flops {}
  set seen {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen $object]} {
      break
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index after [llength $flops] flops"
  }
  dict set chains $index $flops
}
set positions {}
dict for {index flops} $chains {
  set position 0
  foreach flop $flops {
    incr position
    dict set positions $flop [list $index $position]
  }
}
set missing {}
foreach inst $winner_insts {
  if {![dict exists $positions $inst]} {
    lappend missing [short_name [$inst getName]]
  }
}
set detail "[dict size $chains] chains walked, [llength $broken] broken, [llength $missing] winner registers on no chain"
if {[llength $broken] || [llength $missing]} {
  append detail ": " [join [concat $broken [lrange $missing 0 4]] {, }]
}
check scan/chains [expr {[dict size $chains] > 0 && [llength $broken] == 0 && [llength $missing] == 0}] $detail

# List each winner register with its chain neighbours and the scan wire to them
set rows {}
foreach inst $winner_insts {
  if {[dict exists $positions $inst]} {
    lappend rows [concat [dict get $positions $inst] $inst]
  }
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
say [format "  %5s %9s  %-26s %-30s %6s  %-30s %6s" Chain Position Register Previous "(um)" Next "(um)"]
set links {}
set hops {}
foreach row $rows {
  lassign $row index position inst
  set flops [dict get $chains $index]
  set here [centre $inst]
  set sides {}
  foreach step {-1 1} {
    set neighbour [lindex $flops [expr {$position - 1 + $step}]]
    if {$neighbour eq ""} {
      lappend sides [expr {$step < 0 ? "scan_in\[$index\]" : "scan_out\[$index\]"}] ""
      continue
    }
    set hop [distance $here [centre $neighbour]]
    lappend sides [short_name [$neighbour getName]] [format %.1f $hop]
    lappend hops $hop
    dict set links [lsort [list $inst $neighbour]] 1
  }
  say [format "  %5d %9d  %-26s %-30s %6s  %-30s %6s" $index $position [short_name [$inst getName]] {*}$sides]
}

# Compare the scan wire through the winner registers of each chain and clock leaf with the
# wire in the placement stitch's location order: bands of 20 rows, taken in a serpentine.
# The reorder after the tree keeps that order within a leaf. The stitch saw the global
# placement, so the bar leaves 10% for the moves of legalization since.
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set members {}
foreach row $rows {
  lassign $row index position inst
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  set stripe [expr {$y / $band}]
  dict lappend members [list $index $leaf] [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
}
proc wire {insts} {
  set length 0.0
  foreach one [lrange $insts 0 end-1] two [lrange $insts 1 end] {
    set length [expr {$length + [distance [centre $one] [centre $two]]}]
  }
  return $length
}
set chain_wire 0.0
set order_wire 0.0
dict for {group entries} $members {
  set chain_wire [expr {$chain_wire + [wire [lmap entry $entries {lindex $entry 2}]]}]
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  set order_wire [expr {$order_wire + [wire [lmap entry $sorted {lindex $entry 2}]]}]
}

# Price a new flop in each slot found above, stitched into the cheapest link at a winner register
set added {}
if {[dict size $links]} {
  foreach slot $slots {
    lappend added [tcl::mathfunc::min {*}[lmap link [dict keys $links] {
      lassign [lmap inst $link {centre $inst}] one two
      expr {[distance $one $slot] + [distance $slot $two] - [distance $one $two]}
    }]]
  }
}
set used_chains [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
say [format "  Winner registers on chain(s) %s, %d scan links at them, longest %.1f um, %.1f um in all" \
  [join $used_chains {, }] [dict size $links] [tcl::mathfunc::max 0 {*}$hops] \
  [tcl::mathop::+ {*}[lmap link [dict keys $links] {distance {*}[lmap inst $link {centre $inst}]}]]]
if {[llength $added]} {
  say [format "  A new flop in each of the %d slots adds %s um of scan wire" [llength $added] \
    [join [lmap cost $added {format %.1f $cost}] {, }]]
}
say [format "  Scan wire between winner registers of one chain and leaf: %.1f um as stitched, %.1f um in location order" \
  $chain_wire $order_wire]
check scan/order [expr {[llength $rows] == [llength $winner_insts] && $order_wire > 0.0 && $chain_wire <= 1.1 * $order_wire}] \
  [format "%.1f um as stitched against %.1f um in location order (%+.1f%%), at most 10%% more" $chain_wire $order_wire \
    [expr {$order_wire > 0.0 ? 100.0 * ($chain_wire / $order_wire - 1.0) : 0.0}]]

say ""
say "eco_ready: report in $report_file"
finish eco_ready
