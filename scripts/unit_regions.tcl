# Unit placement by floorplan region

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set min_inside [expr {[info exists ::env(MIN_INSIDE_PCT)] ? double($::env(MIN_INSIDE_PCT)) : 80.0}]
fconfigure stdout -buffering line

proc fail {message} {
  puts "unit_regions: FAIL $message"
  exit 1
}

# Open the database
if {![file exists $odb]} {
  fail "no database $odb"
}
puts "unit_regions: reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Group the macros into stacks by their west edge
set stacks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend stacks [[$inst getBBox] xMin] $inst
  }
}
if {[dict size $stacks] == 0} {
  fail "no macros in $odb, so no stack or channel can be found"
}

# Name each stack by the wrappers that it holds
set stack_names {}
foreach x [lsort -integer [dict keys $stacks]] {
  set names [lmap inst [dict get $stacks $x] {lindex [split [$inst getName] .] 0}]
  if {[llength [lsearch -all -not -glob $names u_win_a_*]] == 0} {
    set name bank_a_stack
  } elseif {[llength [lsearch -all -not -glob $names u_win_b_*]] == 0} {
    set name bank_b_stack
  } elseif {[llength [lsearch -all -glob $names u_win_*]] == 0} {
    set name block_buffer_stack
  } else {
    fail [format "the macros at x = %.2f um (%s) form no stack of the floorplan" [um $x] [join [lsort $names] {, }]]
  }
  if {[llength $names] != 4} {
    fail "$name holds [llength $names] macros, not four"
  }
  lappend stack_names $name
  dict set stack_of_x $x $name
}
if {$stack_names ne {bank_a_stack bank_b_stack block_buffer_stack}} {
  fail "stacks west to east are [join $stack_names {, }], not bank a, bank b and block buffers"
}

# Cut the core into the stacks, the two channels between them and the street below
set core [$block getCoreArea]
set stack_bottom [$core yMax]
foreach x [dict keys $stacks] {
  foreach inst [dict get $stacks $x] {
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
    dict set stack_east [dict get $stack_of_x $x] [$box xMax]
  }
  dict set stack_west [dict get $stack_of_x $x] $x
}
set regions [dict create]
foreach name $stack_names {
  dict set regions $name [list [dict get $stack_west $name] $stack_bottom [dict get $stack_east $name] [$core yMax]]
}
dict set regions interpolation_channel [list [dict get $stack_east bank_a_stack] $stack_bottom [dict get $stack_west bank_b_stack] [$core yMax]]
dict set regions satd_channel [list [dict get $stack_east bank_b_stack] $stack_bottom [dict get $stack_west block_buffer_stack] [$core yMax]]
dict set regions street [list [$core xMin] [$core yMin] [$core xMax] $stack_bottom]
set region_order {bank_a_stack interpolation_channel bank_b_stack satd_channel block_buffer_stack street}

puts ""
puts "Regions (um)"
puts [format "  %-22s %8s %8s %8s %8s %8s %8s" Region "x low" "y low" "x high" "y high" Width Height]
foreach name $region_order {
  lassign [dict get $regions $name] x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail [format "region %s is empty (%.2f, %.2f to %.2f, %.2f um)" $name [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  puts [format "  %-22s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $name [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}

proc region_of {x y} {
  global regions region_order
  foreach name $region_order {
    lassign [dict get $regions $name] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return outside
}

# Give each macro wrapper the channel that its pins face. Its cells are the tie cells of
# the unused data bits, which sit at the pins.
set planned [dict create]
foreach x [dict keys $stacks] {
  foreach inst [dict get $stacks $x] {
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      fail "macro [$inst getName] has no connected signal pin"
    }
    set side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    set facing ""
    foreach name {interpolation_channel satd_channel} {
      lassign [dict get $regions $name] x0 y0 x1 y1
      if {($side eq "east" && $x0 == [$box xMax]) || ($side eq "west" && $x1 == [$box xMin])} {
        set facing $name
      }
    }
    if {$facing eq ""} {
      fail "the pins of [$inst getName] face $side, where no channel lies"
    }
    dict set planned [lindex [split [$inst getName] .] 0] [list $facing "macro pins face $side"]
  }
}

# Planned region of each unit and port register group
dict set planned u_fill {interpolation_channel "fill writes under the fill pins"}
dict set planned u_interp {interpolation_channel "window read select and filters"}
dict set planned u_residual {satd_channel "target formation and residual"}
dict set planned u_satd {satd_channel "Hadamard and transpose array"}
dict set planned u_cost {street "middle of the street"}
dict set planned u_seq {street "middle of the street"}
dict set planned u_ring {street "under the ring pins"}
dict set planned u_core_rst_sync {street "reset pins on the south edge"}
dict set planned u_ring_rst_sync {street "reset pins on the south edge"}
dict set planned fill_port_registers {interpolation_channel "under the fill pins"}
dict set planned job_result_port_registers {street "west end of the street"}
dict set planned ring_port_registers {street "under the ring pins"}

# Find the port registers of each interface
source [file join [file dirname [info script]] .. flow port_registers.tcl]
set port_group [dict create]
foreach interface {fill job_result ring} {
  set registers [port_registers $interface]
  if {[llength $registers] == 0} {
    fail "no port registers found for the $interface interface"
  }
  foreach inst $registers {
    dict set port_group [$inst getName] ${interface}_port_registers
  }
  puts [format "unit_regions: %d %s port registers" [llength $registers] $interface]
}

# Name the kind of a cell outside every unit
set other_kinds {
  clkbuf_* clock_tree clkload* clock_tree delaybuf_* clock_tree clock_split_buffer* clock_tree
  core_clk_port_buffer* clock_tree ring_clk_port_buffer* clock_tree sram_clk_* clock_tree
  scan_out_repeater* scan_repeater hold* hold_buffer input* port_buffer output* port_buffer
  place* repair_buffer load_slew* repair_buffer rebuffer* repair_buffer wire* repair_buffer
  max_length* repair_buffer split* repair_buffer
}
proc other_kind {inst} {
  global other_kinds
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie_cell
  }
  set name [$inst getName]
  foreach {pattern kind} $other_kinds {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# Sort the standard cells: by unit prefix, synthesized logic, and the rest. Fill, decap,
# tap and end cells are left out. Synthesis flattens the design, so most logic cells carry
# only a number (_123456_) and get their unit from their neighbours further down.
set units {}
set logic {}
set unit_of [dict create]
set group_of [dict create]
set kind_of [dict create]
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [string match FILLER* $master_name] || [string match DECAP* $master_name] || [string match TAPCELL* $master_name]} {
    incr left_out
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    if {![dict exists $planned $unit]} {
      fail "unit $unit (cell $name) has no planned region"
    }
    dict set unit_of $name $unit
    dict set group_of $name [expr {[dict exists $port_group $name] ? [dict get $port_group $name] : $unit}]
    if {$unit ni $units} {
      lappend units $unit
    }
  } elseif {[set kind [other_kind $inst]] ne ""} {
    dict set group_of $name other
    dict set kind_of $name $kind
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend logic $inst
  } else {
    fail "cell $name ($master_name) has no unit prefix and is of no known kind"
  }
}
foreach unit {u_fill u_interp u_residual u_satd u_cost u_seq u_ring} {
  if {$unit ni $units} {
    fail "no cell of unit $unit"
  }
}
puts [format "unit_regions: %d cells by unit prefix, %d synthesized logic cells without one, %d other cells, %d fill, decap, tap and end cells left out" \
  [dict size $unit_of] [llength $logic] [expr {[dict size $group_of] - [dict size $unit_of]}] $left_out]

# Follow a net to the cells that it feeds, through buffers outside every unit. Clock,
# scan enable and scan input pins are left out, because they join cells of every unit.
proc net_loads {net} {
  global load_cache kind_of
  set key [$net getName]
  if {[info exists load_cache($key)]} {
    return $load_cache($key)
  }
  set load_cache($key) {}
  set loads {}
  if {[$net getSigType] ni {SIGNAL RESET}} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $kind_of $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend loads $name
    }
  }
  set load_cache($key) $loads
  return $loads
}

# Follow a net back to the cell that drives it, through buffers outside every unit
proc net_driver {net} {
  global kind_of
  if {[$net getSigType] ni {SIGNAL RESET}} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {![dict exists $kind_of $name]} {
      return $name
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [net_driver [$input getNet]]
      }
    }
    return ""
  }
  return ""
}

# List the neighbours of each synthesized logic cell
foreach inst $logic {
  set name [$inst getName]
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend loads {*}[net_loads $net]
    } elseif {[$iterm isInputSignal] && [set driver [net_driver $net]] ne ""} {
      lappend drivers $driver
    }
  }
  set fanout($name) $loads
  set fanin($name) $drivers
}

# Majority unit among a cell's neighbours, the first name on a tie
proc vote {neighbours} {
  global unit_of
  set votes [dict create]
  foreach neighbour $neighbours {
    if {[dict exists $unit_of $neighbour]} {
      dict incr votes [dict get $unit_of $neighbour]
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

# Give each logic cell the unit of the registers that it feeds, nearest first, and a cell
# that feeds none the unit of the cells that drive it. Each round sees only the labels of
# the round before, so the order of the cells does not matter.
set pending [lmap inst $logic {$inst getName}]
set by_fanout 0
set by_fanin 0
set rounds 0
while {[llength $pending]} {
  incr rounds
  set found [dict create]
  foreach name $pending {
    if {[set unit [vote $fanout($name)]] ne ""} {
      dict set found $name $unit
    }
  }
  set direction fanout
  if {[dict size $found] == 0} {
    set direction fanin
    foreach name $pending {
      if {[set unit [vote $fanin($name)]] ne ""} {
        dict set found $name $unit
      }
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  dict for {name unit} $found {
    dict set unit_of $name $unit
    dict set group_of $name $unit
  }
  incr by_$direction [dict size $found]
  set pending [lmap name $pending {expr {[dict exists $found $name] ? [continue] : $name}}]
}
foreach name $pending {
  dict set group_of $name other
  dict set kind_of $name unattributed_logic
}
puts [format "unit_regions: %d logic cells placed in a unit by the registers they feed, %d by their drivers, %d left over, in %d rounds" \
  $by_fanout $by_fanin [llength $pending] $rounds]

# Sum count, area, extent, centroid and area by region for each group
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $group_of $name]} {
    continue
  }
  set keys [list [dict get $group_of $name]]
  if {[dict exists $kind_of $name]} {
    lappend keys "other: [dict get $kind_of $name]"
  }
  set box [$inst getBBox]
  set cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set region [region_of $x $y]
  set is_named [expr {![regexp {^_[0-9]+_$} $name]}]
  if {![info exists region_cells($region)]} {
    set region_cells($region) 0.0
  }
  set region_cells($region) [expr {$region_cells($region) + $cell_area}]
  foreach key $keys {
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create cells 0 named 0 area 0.0 sum_x 0.0 sum_y 0.0 \
        x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax] by_region {} named_by_region {}]
    }
    dict with groups $key {
      incr cells
      incr named $is_named
      set area [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $x * $cell_area}]
      set sum_y [expr {$sum_y + $y * $cell_area}]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {![dict exists $by_region $region]} {
        dict set by_region $region 0.0
      }
      dict set by_region $region [expr {[dict get $by_region $region] + $cell_area}]
      if {$is_named} {
        if {![dict exists $named_by_region $region]} {
          dict set named_by_region $region 0.0
        }
        dict set named_by_region $region [expr {[dict get $named_by_region $region] + $cell_area}]
      }
    }
  }
}
set group_order [concat \
  [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^other|_port_registers$|^u_win_|^u_orig$|^u_pred_|^u_target$}]] \
  [lsort [lsearch -all -inline -glob [dict keys $groups] *_port_registers]] \
  [lsort [lsearch -all -inline -regexp [dict keys $groups] {^u_win_|^u_orig$|^u_pred_|^u_target$}]] \
  other [lsort [lsearch -all -inline -glob [dict keys $groups] "other: *"]]]

proc inside_share {key {field by_region}} {
  global groups planned
  if {![dict exists $planned $key]} {
    return ""
  }
  set region [lindex [dict get $planned $key] 0]
  set by_region [dict get $groups $key $field]
  set inside 0.0
  set total 0.0
  dict for {name area} $by_region {
    set total [expr {$total + $area}]
    if {$name eq $region} {
      set inside $area
    }
  }
  return [expr {$total > 0.0 ? 100.0 * $inside / $total : ""}]
}

# Print the planned region of each group
puts ""
puts "Planned regions"
puts [format "  %-28s %-22s %s" Group Region Basis]
foreach key $group_order {
  if {[dict exists $planned $key]} {
    lassign [dict get $planned $key] region basis
    puts [format "  %-28s %-22s %s" $key $region $basis]
  } elseif {$key eq "other"} {
    puts [format "  %-28s %-22s %s" other none "clock tree, buffers, tie cells, scan repeaters"]
  }
}

# Print the placement of each group
puts ""
puts "Placement (um, centroid weighted by cell area, inside = share of cell area in the planned region,"
puts "named = the same share over the cells that keep a register or instance name)"
puts [format "  %-28s %7s %7s %9s  %-31s %-15s %8s %8s" Group Cells Named "Area um2" "Bounding box" Centroid Inside Named]
foreach key $group_order {
  dict with groups $key {
    set share [inside_share $key]
    set named_share [inside_share $key named_by_region]
    puts [format "  %-28s %7d %7d %9.1f  (%6.1f,%6.1f)-(%6.1f,%6.1f)  (%6.1f,%6.1f) %8s %8s%s" $key $cells $named $area \
      [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$sum_x / $area}]] [um [expr {$sum_y / $area}]] \
      [expr {$share eq "" ? "-" : [format %.1f%% $share]}] [expr {$named_share eq "" ? "-" : [format %.1f%% $named_share]}] \
      [expr {$share ne "" && $share < $min_inside ? "  strays" : ""}]]
  }
}

# Print where the cell area of each group lies
puts ""
puts "Cell area by region (% of the group's cell area)"
set columns [concat $region_order outside]
set heading [format "  %-28s" Group]
foreach region {"bank a" interp "bank b" SATD buffers street outside} {
  append heading [format " %8s" $region]
}
puts $heading
foreach key $group_order {
  set line [format "  %-28s" $key]
  set by_region [dict get $groups $key by_region]
  foreach region $columns {
    set share [expr {[dict exists $by_region $region] ? 100.0 * [dict get $by_region $region] / [dict get $groups $key area] : 0.0}]
    append line [format " %8.1f" $share]
  }
  puts $line
}

# Compare each region's cell area, placed and planned, with its row area
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name $region_order {
    lassign [dict get $regions $name] x0 y0 x1 y1
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      dict set row_area $name [expr {([dict exists $row_area $name] ? [dict get $row_area $name] : 0.0) + [um $width] * [um $height]}]
    }
  }
}
puts ""
puts "Region fill (um2, planned = cell area of the groups planned there, other cells left out)"
puts [format "  %-22s %9s %9s %7s %9s %7s" Region "Row area" Placed Fill Planned Fill]
foreach name $region_order {
  set available [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
  set placed [expr {[info exists region_cells($name)] ? $region_cells($name) : 0.0}]
  set planned_here 0.0
  dict for {key plan} $planned {
    if {[lindex $plan 0] eq $name && [dict exists $groups $key]} {
      set planned_here [expr {$planned_here + [dict get $groups $key area]}]
    }
  }
  if {$available > 0.0} {
    puts [format "  %-22s %9.0f %9.0f %6.1f%% %9.0f %6.1f%%" $name $available $placed [expr {100.0 * $placed / $available}] \
      $planned_here [expr {100.0 * $planned_here / $available}]]
  } else {
    puts [format "  %-22s %9s %9.0f %7s %9.0f %7s" $name - $placed - $planned_here -]
  }
}

# Print one line per group, and the total over the groups with a planned region
puts ""
set total_cells 0
set total_area 0.0
set planned_area 0.0
set inside_area 0.0
set strays {}
foreach key $group_order {
  if {[string match "other: *" $key]} {
    continue
  }
  dict with groups $key {
    set share [inside_share $key]
    set region [expr {$share eq "" ? "none" : [lindex [dict get $planned $key] 0]}]
    puts [format "unit_regions: %s cells=%d area=%.1f box=%.1f,%.1f,%.1f,%.1f centroid=%.1f,%.1f region=%s inside=%s" \
      $key $cells $area [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$sum_x / $area}]] [um [expr {$sum_y / $area}]] \
      $region [expr {$share eq "" ? "-" : [format %.1f%% $share]}]]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    if {$share ne ""} {
      set planned_area [expr {$planned_area + $area}]
      set inside_area [expr {$inside_area + $area * $share / 100.0}]
      if {$share < $min_inside} {
        lappend strays $key
      }
    }
  }
}
puts [format "unit_regions: total cells=%d area=%.1f planned_area=%.1f inside=%.1f%%" \
  $total_cells $total_area $planned_area [expr {100.0 * $inside_area / $planned_area}]]
puts [format "unit_regions: %d group(s) under %.0f%% inside: %s" [llength $strays] $min_inside \
  [expr {[llength $strays] ? [join $strays {, }] : "none"}]]
