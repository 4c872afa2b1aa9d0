# Hold repair with spare cells

# The metal-only revision may not add or resize a cell, so hold at the new logic's
# endpoints is repaired only by spare delay cells, or buffers once those run out, wired in
# front of the short pin. Each step runs in an OpenROAD session of its own, as in the
# post-route stage.
set build $::env(BUILD)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set dir $build/metal
source flow/wire_type.tcl

# Hold keeps 8 ps at the fast corner: 6 ps for the chip's flat timing and 2 ps for the
# difference between this extraction and the sign-off's
set hold_margin 8.0

proc read_constraints {} {
  global design
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc
  keep_compare_margin
}

proc read_endpoints {} {
  global dir
  set channel [open $dir/endpoints.txt]
  set endpoints [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $endpoints]} {
    error "metal_hold: $dir/endpoints.txt names no endpoint"
  }
  return $endpoints
}

proc endpoint_object {endpoint} {
  lassign $endpoint kind name
  set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {$object eq ""} {
    error "metal_hold: endpoint $name is not in the design"
  }
  return $object
}

# Time a routed database on extracted parasitics and list the new endpoints short of hold
proc time_step {database step_dir} {
  global platform dont_use_cells hold_margin
  read_db $database
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $step_dir/timed.spef
  read_spef -corner slow $step_dir/timed.spef
  read_spef -corner fast $step_dir/timed.spef
  read_constraints
  report_wns -max
  report_wns -min

  set short {}
  foreach endpoint [read_endpoints] {
    # Read each slack before the next search, which frees the paths of the last one
    set hold ""
    set setup ""
    foreach path [find_timing_paths -corner fast -path_delay min -to [endpoint_object $endpoint] -group_path_count 1] {
      set hold [get_property $path slack]
    }
    foreach path [find_timing_paths -corner slow -path_delay max -to [endpoint_object $endpoint] -group_path_count 1] {
      set setup [get_property $path slack]
    }
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      error "metal_hold: no timed path ends at [lindex $endpoint 1]"
    }
    puts [format "metal_hold: %-28s hold %7.1f ps at the fast corner, setup %7.1f ps at the slow corner" [lindex $endpoint 1] $hold $setup]
    if {$hold < $hold_margin} {
      lappend short [list $endpoint $hold]
    }
  }
  set file [open $step_dir/short.txt w]
  foreach item $short {
    puts $file $item
  }
  close $file
  puts "metal_hold: [llength $short] new endpoints below $hold_margin ps of hold"
}

# Wire the nearest free spare delay cell, or else buffer, in front of each short pin
proc repair_step {database step_dir} {
  global platform dont_use_cells build
  source flow/spare_cells.tcl
  read_db $database
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  set block [ord::get_db_block]
  global_route -start_incremental

  # Collect the free delay cells and buffers
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(delay|buf)\d+$} [$inst getName] -> island kind]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getName] in [list spare_${island}_high spare_${island}_low]} {
      lappend free [list $inst [expr {$kind eq "delay" ? 0 : 1}]]
    }
  }

  set channel [open $step_dir/repair.txt]
  set short [split [string trim [read $channel]] \n]
  close $channel
  set touched [dict create]
  set index 0
  foreach item $short {
    lassign [lindex $item 0] kind name
    if {$kind eq "port"} {
      set iterm ""
      foreach candidate [[[$block findBTerm $name] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set iterm [[$candidate getInst] findITerm A]
        }
      }
    } else {
      set separator [string last / $name]
      set iterm [[$block findInst [string range $name 0 [expr {$separator - 1}]]] findITerm [string range $name [expr {$separator + 1}] end]]
    }
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "metal_hold: cannot find the pin in front of $name"
    }

    # Take delay cells before buffers, the nearest first
    set box [[$iterm getInst] getBBox]
    set best ""
    set position 0
    foreach candidate $free {
      lassign $candidate spare rank
      set spare_box [$spare getBBox]
      set gap [expr {abs([$spare_box xMin] - [$box xMin]) + abs([$spare_box yMin] - [$box yMin])}]
      if {$best eq "" || $rank < [lindex $best 1] || ($rank == [lindex $best 1] && $gap < [lindex $best 2])} {
        set best [list $position $rank $gap]
      }
      incr position
    }
    if {$best eq ""} {
      error "metal_hold: no free spare delay cell or buffer is left for $name"
    }
    set spare [lindex $free [lindex $best 0] 0]
    set free [lreplace $free [lindex $best 0] [lindex $best 0]]

    set net [$iterm getNet]
    set tie [[$spare findITerm A] getNet]
    set delayed [odb::dbNet_create $block metal_hold_[file tail $step_dir]_$index]
    foreach object [list $spare [$iterm getInst] $net $tie] {
      set held($object) [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $net
    [$spare findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    foreach object [list $spare [$iterm getInst] $net $tie] {
      $object setDoNotTouch $held($object)
    }
    $spare setDoNotTouch 1
    foreach object [list $net $tie $delayed] {
      dict set touched [$object getName] $object
    }
    puts [format "metal_hold: %s (%s) in front of %s, %.1f um away, hold was %.1f ps" [$spare getName] \
      [[$spare getMaster] getName] $name [expr {[lindex $best 2] / double([$block getDbUnitsPerMicron])}] [lindex $item 1]]
    incr index
  }
  check_spare_cells $::env(SPARE_RECORD)

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $step_dir/congestion.rpt
  set file [open $step_dir/touched.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $file $name
  }
  close $file
  puts "metal_hold: [set_wires_type $block FIXED] routed nets fixed"
  write_db $step_dir/placed.odb
}

# Give the routed nets their usual type again for the final database
proc unfix_step {database step_dir} {
  read_db $database
  puts "metal_hold: [set_wires_type [ord::get_db_block] ROUTED] routed nets no longer fixed"
  write_db $step_dir/routed.odb
}

# Run one step in a session of its own
if {[info exists ::env(METAL_STEP)]} {
  source flow/setup.tcl
  [string cat $::env(METAL_STEP) _step] $::env(STEP_DATABASE) $::env(STEP_DIR)
  exit 0
}

proc run_step {step database step_dir log} {
  global openroad
  puts "metal_hold: $step $database"
  if {[catch {exec env METAL_STEP=$step STEP_DATABASE=$database STEP_DIR=$step_dir $openroad -no_init -exit [info script] > $log 2>@1}]} {
    error "metal_hold: the $step step failed, see $log"
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match metal_hold:* $line] || [string match spare_cells:* $line]} {
      puts $line
    }
  }
  close $channel
}

proc short_count {step_dir} {
  set channel [open $step_dir/short.txt]
  set text [string trim [read $channel]]
  close $channel
  expr {$text eq "" ? 0 : [llength [split $text \n]]}
}

# Time the routed change, and repair and route again where hold is short, three times at most
set database $dir/routed.odb
set timed $dir/hold_0
file mkdir $timed $build/logs
run_step time $database $timed $build/logs/metal_hold_time_0.log
for {set round 1} {$round <= 3 && [short_count $timed] > 0} {incr round} {
  set step_dir $dir/hold_$round
  file mkdir $step_dir
  file copy -force $timed/short.txt $step_dir/repair.txt
  run_step repair $database $step_dir $build/logs/metal_hold_repair_$round.log
  puts "metal_hold: routing round $round"
  if {[catch {exec env BUILD=$build ROUTE_DIR=$step_dir OPENROAD=$openroad $openroad -no_init -exit flow/eco_route.tcl > $build/logs/metal_route_$round.log 2>@1}]} {
    error "metal_hold: the route of round $round failed, see $build/logs/metal_route_$round.log"
  }
  set database $step_dir/routed.odb
  run_step time $database $step_dir $build/logs/metal_hold_time_$round.log
  set timed $step_dir
}
if {[short_count $timed] > 0} {
  error "metal_hold: [short_count $timed] new endpoints stay below $hold_margin ps of hold after [expr {$round - 1}] rounds"
}
puts "metal_hold: hold met at every new endpoint after [expr {$round - 1}] repair rounds"

# Write the final database, its netlist, DEF and parasitics
set final $build/final
file mkdir $final
run_step unfix $database $final $build/logs/metal_unfix.log
if {[catch {exec env BUILD=$build ROUTE_DIR=$final FINAL_DIR=$final $openroad -no_init -exit flow/eco_finish.tcl > $build/logs/metal_final.log 2>@1}]} {
  error "metal_hold: the final database failed, see $build/logs/metal_final.log"
}
file delete $final/routed.odb
puts "metal_hold: final database in $final"
