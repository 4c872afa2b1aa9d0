# Post-route repair

# Each step runs in an OpenROAD session of its own, since a session cannot read the
# database that the router wrote in another one
set build $::env(BUILD)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build/final"}]

# The ECO revision starts from its own routed database and tree record, and repairs hold
# only, since a setup or slew repair could resize cells of the frozen base
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/route/routed.odb"}]
set ::tree_record [expr {[info exists ::env(TREE_RECORD)] ? $::env(TREE_RECORD) : "$build/cts/clock_cells.txt"}]
set ::spare_record [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : "$build/place/spare_cells.txt"}]
set ::hold_only [expr {[info exists ::env(REPAIRS)] && $::env(REPAIRS) eq "hold"}]

# Read the constraints once the extraction is loaded, since the port budgets take the
# registers' mean clock arrival as it stands
proc read_constraints {} {
  global design
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc
  keep_compare_margin
  count_inputs_from_mean
}

# Count each input's delays from the register whose clock arrival lies nearest the mean
# The SDC gives them as numbers from one corner's mean, the fast one for -min, which this
# two-corner session applies at the slow corner too. The inputs then read about 190 ps short
# of hold at the slow corner, and the hold repair passed over them while they missed hold
# by 31 ps at every corner in sign-off. Counted from a register, the fast corner reads as
# the SDC gives it and the slow corner within about 15 ps of sign-off, on the safe side.
proc count_inputs_from_mean {} {
  set reference [at_mean_arrival core_clk]
  set pin [lindex $reference end]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::time_sta_ui [dict get [::clock_arrival::edges $vertex rise min] [list core_clk fast rise]]]
  set late [sta::time_sta_ui [dict get [::clock_arrival::edges $vertex rise max] [list core_clk slow rise]]]

  # Read back the delays that the SDC set
  set sdc [file join $::build inputs_[pid].sdc]
  write_sdc -no_timestamp $sdc
  set channel [open $sdc]
  set delays [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -(min|max) -add_delay \[get_ports \{(.+)\}\]$} $line -> delay side port]} {
      dict set delays $port $side $delay
    }
  }
  close $channel
  file delete $sdc
  if {![dict size $delays]} {
    error "finish: no core_clk input delay read back from the SDC"
  }

  # Set both again against the register, each from the corner that its number came from
  dict for {port sides} $delays {
    if {[dict size $sides] != 2} {
      error "finish: $port has no minimum or no maximum input delay"
    }
    set object [get_ports $port]
    set_input_delay -max [expr {[dict get $sides max] - $late}] {*}$reference $object
    set_input_delay -min [expr {[dict get $sides min] - $early}] {*}$reference $object -add_delay
  }
  puts "finish: [dict size $delays] inputs counted from [sta::get_full_name $pin], [format %.1f $early] ps early at the fast corner, [format %.1f $late] ps late at the slow corner"
}

# Find the clock tree buffers whose loads see more slew than the limit, with that slew
proc slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach {name master} [clock_tree_cells] {
    if {![string match BUF* $master]} {
      continue
    }
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          error "finish: no timing pin for [[$iterm getInst] getName]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      dict set drivers $name $worst
    }
  }
  return $drivers
}

# Upsize each clock tree buffer whose loads see more than 57 ps of slew, one drive
# strength at a time until they see less, and record the tree again. The tree is held in
# every repair, and on one build the routed wires of one clone gate's tree left two buffer
# inputs at 66.4 ps at the slow corner, over the plan's 60 ps. On that wire BUFx16f gave
# 62.0 ps and BUFx24 59.3 ps.
proc upsize_clock_drivers {dir} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set limit 57.0
  set block [ord::get_db_block]
  set drivers [slow_clock_drivers $limit]
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set first [[$inst getMaster] getName]
    regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $first -> size vt
    set index [lsearch -exact $sizes $size]
    while {$index >= 0 && $index < [llength $sizes] - 1 && [dict exists [slow_clock_drivers $limit] $name]} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]_ASAP7_75t_$vt]
    }
    set left [slow_clock_drivers 0.0]
    puts [format "finish: clock buffer %s upsized from %s to %s, its loads from %.1f to %.1f ps" \
      $name $first [[$inst getMaster] getName] $slew [dict get $left $name]]
  }
  if {[dict size $drivers]} {
    set ::tree_record $dir/clock_cells.txt
    write_clock_tree_cells $::tree_record
  }
}

# Time a routed database on extracted parasitics and count its misses
proc time_step {database dir} {
  global build design platform dont_use_cells
  source flow/clock_cells.tcl
  read_db $database
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $dir/timed.spef
  read_spef -corner slow $dir/timed.spef
  read_spef -corner fast $dir/timed.spef
  read_constraints
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min

  # Hold keeps 8 ps at the fast corner, 6 ps for the chip's flat timing and 2 ps for the
  # difference between this extraction and the sign-off's; setup keeps those 2 ps
  set setup [llength [find_timing_paths -path_delay max -slack_max 1.99 -group_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max 7.99 -group_path_count 1]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set clock [dict size [slow_clock_drivers 57.0]]
  puts "finish: setup misses $setup, hold below 8 ps $hold, slew misses $slew, capacitance misses $capacitance, clock buffers with loads over 57 ps $clock"
  set file [open $dir/misses w]
  puts $file [expr {$::hold_only ? $hold : $setup + $hold + $slew + $capacitance + $clock}]
  close $file
}

# Repair on the extracted parasitics with the tree held, place the new and resized cells
# with every other cell locked, and route only the nets whose pins changed
proc repair_step {database dir} {
  global build design platform filler_cells dont_use_cells
  source flow/clock_cells.tcl
  source flow/spare_cells.tcl
  read_db $database
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  read_spef -corner slow $dir/timed.spef
  read_spef -corner fast $dir/timed.spef
  read_constraints

  # Estimate every net that a repair edits from its placement. Otherwise an edited net
  # keeps its extracted wire: a driver whose far loads move behind a new buffer stays
  # slow, and hold behind it read 11.9 ps better than on the routed result.
  est::set_parasitics_src placement
  set block [ord::get_db_block]

  # Free the fill, ahead of the global router's incremental mode, which would follow
  # every filler cell as an edit
  remove_fillers
  global_route -start_incremental

  # Note every cell's master and every net's pins
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
  }

  if {!$::hold_only} {
    upsize_clock_drivers $dir
  }
  hold_clock_tree 1
  if {!$::hold_only} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  repair_timing -hold -hold_margin 12 -max_buffer_percent 5
  if {!$::hold_only} {
    repair_timing -setup -setup_margin 5
  }
  hold_clock_tree 0
  check_clock_tree_cells $::tree_record
  check_spare_cells $::spare_record

  # Place the new and resized cells only
  set locked {}
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed_cells $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net whose pins changed, or that reaches a new or resized cell
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set rerouted $name $net
    }
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "finish: [llength $changed_cells] cells added or resized, [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $dir/congestion.rpt

  # Fill again ahead of the detailed route, so that the router sees the decaps' shapes
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set file [open $dir/changes.txt w]
  puts $file "changed [llength $changed_cells]: [join [lmap inst $changed_cells {$inst getName}] { }]"
  puts $file "rerouted [dict size $rerouted]: [join [dict keys $rerouted] { }]"
  close $file
  write_db $dir/placed.odb
}

# Run one step in a session of its own
if {[info exists ::env(FINISH_STEP)]} {
  source flow/setup.tcl
  file mkdir $::env(STEP_DIR)
  [string cat $::env(FINISH_STEP) _step] $::env(STEP_DATABASE) $::env(STEP_DIR)
  exit 0
}

proc run_step {step database dir log} {
  global openroad
  puts "finish: $step $database"
  if {[catch {exec env FINISH_STEP=$step STEP_DATABASE=$database STEP_DIR=$dir TREE_RECORD=$::tree_record SPARE_RECORD=$::spare_record REPAIRS=[expr {$::hold_only ? "hold" : "all"}] $openroad -no_init -exit [info script] > $log 2>@1}]} {
    error "finish: the $step step failed, see $log"
  }
}

proc misses {dir} {
  set file [open $dir/misses]
  set count [string trim [read $file]]
  close $file
  return $count
}

# Time the routed block, and repair and route again where a miss remains, twice at most
set start_time [clock seconds]
set database $start
run_step time $database $build/finish/round_0 $build/logs/finish_time_0.log
set timed $build/finish/round_0
for {set round 1} {$round <= 2 && [misses $timed] > 0} {incr round} {
  set dir $build/finish/round_$round
  file mkdir $dir
  file copy -force $timed/timed.spef $dir/timed.spef
  run_step repair $database $dir $build/logs/finish_repair_$round.log
  if {[catch {exec env BUILD=$build ROUTE_DIR=$dir OPENROAD=$openroad $openroad -no_init -exit flow/eco_route.tcl > $build/logs/finish_route_$round.log 2>@1}]} {
    error "finish: the incremental route of round $round failed, see $build/logs/finish_route_$round.log"
  }
  set database $dir/routed.odb
  if {[file exists $dir/clock_cells.txt]} {
    set ::tree_record $dir/clock_cells.txt
  }
  run_step time $database $dir $build/logs/finish_time_$round.log
  set timed $dir
}
puts "finish: [misses $timed] misses remain after [expr {$round - 1}] repair rounds, [expr {([clock seconds] - $start_time) / 60.0}] minutes"

# Write the final database, its netlist, DEF and parasitics
file mkdir $final
file copy -force $database $final/routed.odb
if {[catch {exec env BUILD=$build ROUTE_DIR=$final FINAL_DIR=$final $openroad -no_init -exit flow/eco_finish.tcl > $build/logs/finish_final.log 2>@1}]} {
  error "finish: the final database failed, see $build/logs/finish_final.log"
}
file delete $final/routed.odb
puts "finish: final database in $final, [expr {([clock seconds] - $start_time) / 60.0}] minutes"
