# Metal-only revision report

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr_metal"}]
set start_build [expr {[info exists ::env(BASE)] ? $::env(BASE) : "build/rusizi_bpr_eco"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# Time one database in a session of its own: the worst setup at the slow corner, the
# worst hold at the fast corner, the compare and select, and the new endpoints if named
if {[info exists ::env(TIMED_DATABASE)]} {
  source flow/setup.tcl
  read_db $::env(TIMED_DATABASE)
  source $platform/setRC.tcl
  read_spef -corner slow $::env(TIMED_SPEF)
  read_spef -corner fast $::env(TIMED_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc

  proc worst {corner delay args} {
    set slack ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args] {
      set value [get_property $path slack]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      error "metal_report: no timed path for $corner $delay $args"
    }
    return $slack
  }

  set figures [dict create]
  dict set figures setup [worst slow max]
  dict set figures hold [worst fast min]
  set compare [concat [get_pins -of_objects [get_cells u_cost.best_*] -filter "lib_pin_name == D"] \
    [get_pins u_cost.u_winner_gate.u_icg/ENA]]
  dict set figures compare [worst slow max -to $compare]
  if {[info exists ::env(TIMED_ENDPOINTS)]} {
    set channel [open $::env(TIMED_ENDPOINTS)]
    set objects {}
    foreach endpoint [split [string trim [read $channel]] \n] {
      lassign $endpoint kind name
      lappend objects {*}[expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    }
    close $channel
    dict set figures new_setup [worst slow max -to $objects]
    dict set figures new_hold [worst fast min -to $objects]
  }
  set file [open $::env(TIMED_OUTPUT) w]
  puts $file $figures
  close $file
  exit 0
}

source [file join [file dirname [info script]] check_items.tcl]
fconfigure stdout -buffering line
set start_odb $start_build/final/final.odb
set odb $build/final/final.odb
set report_file $build/reports/metal.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
say "Metal-only revision $odb against $start_odb"

# Check the inputs
set inputs [list $start_odb $start_build/final/final.spef $odb $build/final/final.spef \
  $build/metal/touched.txt $build/metal/endpoints.txt]
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : $file}}]
check input/files [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "databases, parasitics and the stage's records"}]
if {[llength $missing]} {
  finish metal_report
}

# Time both revisions
set timing [dict create]
foreach {name database spef endpoints} [list before $start_odb $start_build/final/final.spef "" \
                                             after $odb $build/final/final.spef $build/metal/endpoints.txt] {
  puts "metal_report: timing $database"
  set log $build/logs/metal_report_$name.log
  file mkdir [file dirname $log]
  set environment [list TIMED_DATABASE=$database TIMED_SPEF=$spef TIMED_OUTPUT=$build/reports/metal_timing_$name.txt]
  if {$endpoints ne ""} {
    lappend environment TIMED_ENDPOINTS=$endpoints
  }
  if {[catch {exec env {*}$environment $openroad -no_init -exit [info script] > $log 2>@1}]} {
    check timing/$name 0 "the timing session failed, see $log"
    finish metal_report
  }
  set channel [open $build/reports/metal_timing_$name.txt]
  dict set timing $name [read $channel]
  close $channel
}

# Read both databases
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]

# Spares used and left
proc spare_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> island kind] || $kind in {tiehi tielo}} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp "^spare_${island}_(high|low)\$" [$net getName]]} {
          set used 1
        }
      }
    }
    dict set state [$inst getName] [list $kind $island $used]
  }
  return $state
}
set spares [spare_state $block]
set start_spares [spare_state $start_block]
say ""
say "Spares"
say [format "  %-6s %5s %5s %5s  %s" kind total used left "used by island"]
set kinds [lsort -unique [lmap {name state} $spares {lindex $state 0}]]
set newly_used 0
foreach kind $kinds {
  set total 0
  set used 0
  set islands [dict create]
  dict for {name state} $spares {
    lassign $state spare_kind island in_use
    if {$spare_kind ne $kind} {
      continue
    }
    incr total
    if {$in_use} {
      incr used
      dict incr islands $island
      if {![lindex [dict get $start_spares $name] 2]} {
        incr newly_used
      }
    }
  }
  set by_island [lmap {island count} [lsort -stride 2 $islands] {string cat $island x $count}]
  say [format "  %-6s %5d %5d %5d  %s" $kind $total $used [expr {$total - $used}] [join $by_island " "]]
}
check spares/records [expr {[dict size $spares] == [dict size $start_spares]}] \
  "[dict size $spares] spares in the revision, [dict size $start_spares] in the ECO revision, $newly_used taken by this revision"

# Collect the nets that the stage and the router touched
set touched [dict create]
foreach file [concat [list $build/metal/touched.txt] [glob -nocomplain $build/metal/hold_*/touched.txt]] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name stage
  }
  close $channel
}
foreach log [glob -nocomplain $build/logs/metal_route*.log] {
  set channel [open $log]
  foreach {line name} [regexp -all -inline -line {so (\S+) is routed again} [read $channel]] {
    if {![dict exists $touched $name]} {
      dict set touched $name router
    }
  }
  close $channel
}

# Give a net's wire shapes by layer, vias under their cut layer
set via_layers [dict create]
proc via_layer {via} {
  global via_layers
  set name [$via getName]
  if {![dict exists $via_layers $name]} {
    set layer ""
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set layer [[$box getTechLayer] getName]
      }
    }
    dict set via_layers $name $layer
  }
  dict get $via_layers $name
}

set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_shapes {net} {
  global iterator path path_shape
  set shapes [dict create]
  set length 0
  set box {}
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return [list $shapes 0 $box]
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set box [bounds $box $rect]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict lappend shapes [via_layer $via] [list [$via getName] {*}$rect]
      } else {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        dict lappend shapes [[$shape getTechLayer] getName] $rect
      }
    }
  }
  dict for {layer list} $shapes {
    dict set shapes $layer [lsort $list]
  }
  list $shapes $length $box
}

proc bounds {box rect} {
  if {![llength $box] || ![llength $rect]} {
    return [expr {[llength $box] ? $box : $rect}]
  }
  list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
    [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]
}

# Compare every net's wire, layer by layer
puts "metal_report: comparing the wires of [llength [$block getNets]] nets"
set changed {}
set layer_nets [dict create]
set touched_boxes {}
set changed_boxes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  lassign [wire_shapes $net] shapes length box
  lassign [wire_shapes [$start_block findNet $name]] start_shapes start_length start_box
  foreach item [list $box $start_box] {
    if {[dict exists $touched $name] && [llength $item]} {
      lappend touched_boxes $item
    }
  }
  set layers {}
  foreach layer [lsort -unique [concat [dict keys $shapes] [dict keys $start_shapes]]] {
    set now [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set before [expr {[dict exists $start_shapes $layer] ? [dict get $start_shapes $layer] : {}}]
    if {$now ne $before} {
      lappend layers $layer
      dict lappend layer_nets $layer $name
    }
  }
  if {[llength $layers]} {
    lappend changed [list $name $start_length $length $layers]
    dict set changed_boxes $name [bounds $box $start_box]
  }
}

# Take a net that the stage did not touch as moved by the router's repair where its pins
# stayed and its wire lies within 5 um of a touched net's. The detailed router may rip up
# and route again a neighbour of a new wire to clear a spacing violation.
proc near_touched {name} {
  global changed_boxes touched_boxes dbu block start_block
  if {[pins_of [$block findNet $name]] ne [pins_of [$start_block findNet $name]]} {
    return 0
  }
  set reach [expr {5 * $dbu}]
  lassign [dict get $changed_boxes $name] x0 y0 x1 y1
  foreach box $touched_boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 <= $u1 + $reach && $u0 <= $x1 + $reach && $y0 <= $v1 + $reach && $v0 <= $y1 + $reach} {
      return 1
    }
  }
  return 0
}

proc pins_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set gone {}
foreach net [$start_block getNets] {
  if {![$net isSpecial] && [$block findNet [$net getName]] eq "NULL"} {
    lappend gone [$net getName]
  }
}

say ""
say "Nets routed again"
say [format "  %-40s %9s %9s %9s  %s" net "old um" "new um" "added um" "layers changed"]
set added 0
set others {}
set repaired {}
foreach item [lsort -index 0 $changed] {
  lassign $item name start_length length layers
  set delta [expr {($length - $start_length) / double($dbu)}]
  set added [expr {$added + $delta}]
  set origin ""
  if {[dict exists $touched $name] && [dict get $touched $name] eq "router"} {
    set origin " (pin access repair)"
  } elseif {![dict exists $touched $name] && [near_touched $name]} {
    set origin " (router's repair beside a new wire)"
    lappend repaired $name
  } elseif {![dict exists $touched $name]} {
    set origin " (not touched)"
    lappend others $name
  }
  say [format "  %-40s %9.2f %9.2f %+9.2f  %s%s" $name [expr {$start_length / double($dbu)}] \
    [expr {$length / double($dbu)}] $delta [join $layers " "] $origin]
}
say [format "  %d nets, %+.2f um of wire in all" [llength $changed] $added]
say ""
say "Layers whose shapes changed"
foreach layer [lsort [dict keys $layer_nets]] {
  say [format "  %-4s %4d nets" $layer [llength [dict get $layer_nets $layer]]]
}
say "  [llength $repaired] nets that the stage did not touch were moved by the router beside a new wire [join [lrange $repaired 0 9] {, }]"
check wires/others [expr {[llength $others] == 0}] \
  "[llength $others] nets changed away from the touched nets [join [lrange $others 0 9] {, }]"
check wires/removed [expr {[llength $gone] == 0}] \
  "[llength $gone] nets of the ECO revision are gone [join [lrange $gone 0 9] {, }]"
set frozen_layers {V7 M8 V8 M9}
set frozen_changed [lmap layer $frozen_layers {expr {[dict exists $layer_nets $layer] ? $layer : [continue]}}]
check wires/upper_layers [expr {[llength $frozen_changed] == 0}] \
  "signal shapes changed on [expr {[llength $frozen_changed] ? [join $frozen_changed {, }] : {none}}] of [join $frozen_layers {, }]"

# Find the clock nets from the clock ports through buffers and clock gates
set clock_nets [dict create]
set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set clock_changed {}
foreach item $changed {
  if {[dict exists $clock_nets [lindex $item 0]]} {
    lappend clock_changed [lindex $item 0]
  }
}
foreach name [dict keys $clock_nets] {
  if {[pins_of [$block findNet $name]] ne [pins_of [$start_block findNet $name]] && $name ni $clock_changed} {
    lappend clock_changed $name
  }
}
check wires/clock [expr {[llength $clock_changed] == 0}] \
  "[llength $clock_changed] of [dict size $clock_nets] clock nets changed their wires or pins [join [lrange $clock_changed 0 9] {, }]"

# Timing before and after
set before [dict get $timing before]
set after [dict get $timing after]
say ""
say "Timing in func mode on extracted parasitics (compare and select: u_cost.best_* D and the winner gate's ENA)"
say [format "  %-44s %9s %9s" "" "ECO ps" "metal ps"]
foreach {key label} {
  setup "Worst setup slack, slow corner"
  hold "Worst hold slack, fast corner"
  compare "Compare and select setup slack, slow corner"
} {
  say [format "  %-44s %9.1f %9.1f" $label [dict get $before $key] [dict get $after $key]]
}
say [format "  %-44s %9s %9.1f" "New logic setup slack, slow corner" "" [dict get $after new_setup]]
say [format "  %-44s %9s %9.1f" "New logic hold slack, fast corner" "" [dict get $after new_hold]]
check timing/new_hold [expr {[dict get $after new_hold] >= 8.0}] \
  [format "%.1f ps of hold at the new endpoints, at least 8 ps" [dict get $after new_hold]]
check timing/new_setup [expr {[dict get $after new_setup] >= 0.0}] \
  [format "%.1f ps of setup at the new endpoints" [dict get $after new_setup]]
finish metal_report
