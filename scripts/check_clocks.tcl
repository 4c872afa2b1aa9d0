# Clock tree check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? double($::env(LIMIT_PS)) : 60.0}]
set report_file $build/reports/clocks.rpt
set sram_lead_floor 50.0
set sram_lead_ceiling 200.0
source [file join [file dirname [info script]] check_items.tcl]

# Time each mode in an OpenROAD session of its own, so that no constraint of one mode
# stays behind in the next
if {![info exists ::env(CLOCK_MODE)]} {
  set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
  check input/database [file exists $odb] $odb
  foreach mode $modes {
    set sdc constraints/rusizi_bpr_$mode.sdc
    check input/$mode [file exists $sdc] $sdc
  }
  if {$failures} {
    finish "check_clocks: inputs"
  }

  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  say "Clock tree of $odb"
  say [format "Clock-path slew limit %.1f ps. Latency is the late arrival of the rising edge." $limit]
  close $report
  unset report

  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  foreach mode $modes {
    puts "check_clocks: mode $mode"
    set session [open "|env CLOCK_MODE=$mode $openroad -no_init -exit [info script] 2>@1"]
    while {[gets $session line] >= 0} {
      puts $line
    }
    set status 0
    if {[catch {close $session}]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "an error"}]
    }
    dict set sessions $mode $status
  }
  set report [open $report_file a]
  say ""
  dict for {mode status} $sessions {
    check mode/$mode [expr {$status == 0}] "session exit status $status"
  }
  say "check_clocks: report in $report_file"
  finish check_clocks
}

# Load the database in this mode with the built tree
set mode $::env(CLOCK_MODE)
fconfigure stdout -buffering line
source flow/setup.tcl
read_db $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# Lift the test enable's case analysis. OpenSTA passes no rising edge through an ICG whose
# SE is held at 1, although the cell passes the clock, so the gated registers would read
# as unclocked. The tree is the same one in every mode.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
set report [open $report_file a]
say ""
say "Mode $mode"

# Extract where the database is routed, else estimate clock wires on M6 and M7 as the tree stage does
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Pass the extraction to the timer through a SPEF file, because extract_parasitics
  # alone leaves every net of the timer without parasitics
  close [file tempfile spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # Silence the warning for each node of a net that shares its name with an instance,
  # which the scan repeaters do. Every clock net is checked for parasitics below.
  suppress_message STA 1652
  read_spef $spef
  file delete $spef
  say "Parasitics extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  say "Parasitics estimated from placement, clock wires on M6 and M7"
}

# Walk a clock from its sources through buffers, inverters and clock gates. Each pin
# reached is listed with its kind: port, buffer_in, buffer_out, gate_in, gate_out,
# register, sram, or other for a clock that reaches a pin that is neither.
proc clock_network {clock} {
  global macro_masters
  set found {}
  set pending [get_property $clock sources]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      dict set found $name [list $pin port]
      set net [[$pin term] net]
    } elseif {[$pin is_driver]} {
      set net [$pin net]
    } else {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      set lib_cell [get_lib_cells -of_objects $inst]
      if {$cell in $macro_masters} {
        dict set found $name [list $pin sram]
        continue
      } elseif {[get_property $pin is_register_clock]} {
        dict set found $name [list $pin register]
        continue
      } elseif {[string match ICG* $cell]} {
        set stage gate
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set stage buffer
      } else {
        dict set found $name [list $pin other]
        continue
      }
      dict set found $name [list $pin ${stage}_in]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        dict set found [get_full_name $output] [list $output ${stage}_out]
        lappend pending {*}[loads_of [$output net]]
      }
      continue
    }
    lappend pending {*}[loads_of $net]
  }
  return $found
}

proc loads_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  get_pins -of_objects $net -filter "direction == input"
}

# Worst slew at a pin in one scene, of rise and fall in early and late analysis
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach analysis {min max} {
        set slew [$vertex slew_scenes_string $transition [list $scene] $analysis false 3]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Late arrival of a clock's rising edge at a pin in one scene, in ps; empty where it does not arrive
proc latency {pin clock_name scene_name} {
  set clock [sta::find_clock $clock_name]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> scene name]} {
      continue
    }
    if {$scene eq $scene_name && $name eq $clock_name} {
      set time [expr {([$path arrival] - [$clock time rise]) * 1e12}]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

proc summary {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Name the last clock gate ahead of a pin, or "none", through buffers and inverters
proc gate_of {pin} {
  global gate_of_net
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate none
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set inst [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $inst]
    if {[string match ICG* [get_property $inst ref_name]]} {
      set gate [get_full_name $inst]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set gate [gate_of [get_pins -of_objects $inst -filter "direction == input"]]
    }
  }
  set gate_of_net($name) $gate
}

# Find the port registers of each interface
source flow/port_registers.tcl
set interface_pins {}
dict for {interface patterns} $port_interfaces {
  set pins {}
  foreach inst [port_registers $interface] {
    lappend pins [get_pins [$inst getName]/CLK]
  }
  dict set interface_pins $interface $pins
}

# Collect the clock network of every clock
set macro_masters {}
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
    lappend sram_insts [$inst getName]
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
check clocks/defined [expr {[llength $clocks] > 0}] "[llength $clocks] clock(s): [join $clocks {, }]"
set network {}
set registers {}
set srams {}
foreach clock_name $clocks {
  set pins [clock_network [get_clocks $clock_name]]
  set kinds {}
  dict for {name entry} $pins {
    lassign $entry pin kind
    dict incr kinds $kind
    dict set network $name $entry
    if {$kind eq "register"} {
      dict lappend registers $clock_name $pin
    } elseif {$kind eq "sram"} {
      lappend srams $pin
    }
  }
  set counts [lmap {kind count} [lsort -stride 2 $kinds] {string cat "$count $kind"}]
  check network/$clock_name [expr {[dict exists $registers $clock_name] && ![dict exists $kinds other]}] \
    "[dict size $pins] pins ([join $counts {, }])"
}
if {![dict size $registers]} {
  finish "check_clocks: mode $mode"
}

# Check that every clock net carries wire parasitics
set slow [sta::find_scene slow]
set clock_nets 0
set bare {}
dict for {name entry} $network {
  lassign $entry pin kind
  if {$kind ni {port buffer_out gate_out}} {
    continue
  }
  set net [expr {$kind eq "port" ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL" || ![llength [loads_of $net]]} {
    continue
  }
  incr clock_nets
  if {[$net wire_capacitance $slow max] <= 0.0} {
    lappend bare [get_full_name $net]
  }
}
check parasitics [expr {$clock_nets > 0 && [llength $bare] == 0}] \
  [string trimright "[llength $bare] of $clock_nets clock nets without wire capacitance [join [lrange $bare 0 4] {, }]"]

# Check the clock-path slew and report insertion and skew at each corner. The path
# iterators read arrivals that only a full timing update finds.
sta::worst_slack_cmd max
foreach scene_name {slow fast} {
  set scene [sta::find_scene $scene_name]
  say ""
  say "Mode $mode, corner $scene_name"

  set slews {}
  dict for {name entry} $network {
    lassign $entry pin kind
    lappend slews [list $name $kind [pin_slew $pin $scene]]
  }
  set slews [lsort -real -decreasing -index 2 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 2] > $limit} {
      incr over
    }
  }
  say [format "  %-64s %-10s %9s" "Worst clock-network pins" Kind "Slew (ps)"]
  foreach entry [lrange $slews 0 9] {
    say [format "  %-64s %-10s %9.1f" {*}$entry]
  }
  check slew/$mode/$scene_name [expr {$over == 0}] \
    [format "%d clock-network pins checked, worst %.1f ps, %d over %.1f ps" [llength $slews] [lindex $slews 0 2] $over $limit]

  say [format "  %-10s %9s %9s %9s %9s %9s" Clock Registers "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
  set means {}
  dict for {clock_name pins} $registers {
    set times {}
    set missing 0
    foreach pin $pins {
      set time [latency $pin $clock_name $scene_name]
      if {$time eq ""} {
        incr missing
      } else {
        lappend times $time
      }
    }
    if {![llength $times]} {
      check latency/$mode/$scene_name/$clock_name 0 "no register clock pin receives a rising edge of $clock_name"
      continue
    }
    lassign [summary $times] least mean most
    dict set means $clock_name $mean
    say [format "  %-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name [llength $times] $least $mean $most [expr {$most - $least}]]
    check latency/$mode/$scene_name/$clock_name [expr {$missing == 0}] \
      "$missing of [llength $pins] register clock pins receive no rising edge of $clock_name"
  }

  # Split each clock's registers by the clock gate ahead of them
  say [format "  %-10s %-44s %9s %9s %9s %9s" Clock "Clock gate" Registers "Min (ps)" "Mean (ps)" "Max (ps)"]
  dict for {clock_name pins} $registers {
    set groups [dict create]
    foreach pin $pins {
      set time [latency $pin $clock_name $scene_name]
      if {$time ne ""} {
        dict lappend groups [gate_of $pin] $time
      }
    }
    set rows {}
    dict for {gate times} $groups {
      lappend rows [list $gate {*}[summary $times] [llength $times]]
    }
    set free [lsearch -inline -index 0 $rows none]
    set gated [lsort -real -decreasing -index 3 [lsearch -all -inline -not -index 0 $rows none]]
    foreach row [concat [list $free] [lrange $gated 0 4] [lrange $gated end-2 end]] {
      if {[llength $row]} {
        lassign $row gate least mean most count
        say [format "  %-10s %-44s %9d %9.1f %9.1f %9.1f" $clock_name [expr {$gate eq "none" ? "(no gate)" : $gate}] $count $least $mean $most]
      }
    }
    say "  $clock_name: [llength $gated] clock gates; the five latest and three earliest by their registers' mean are listed"
  }

  # Report the port registers by interface against their clock's mean over all port registers
  set port_times {}
  dict for {interface pins} $interface_pins {
    foreach pin $pins {
      foreach clock_name [dict keys $registers] {
        set time [latency $pin $clock_name $scene_name]
        if {$time ne ""} {
          dict lappend port_times $clock_name [list $interface [get_full_name $pin] $time]
        }
      }
    }
  }
  say [format "  %-10s %-11s %9s %9s %9s %12s  %s" Clock Interface Registers "Min (ps)" "Max (ps)" "Offset (ps)" "Furthest register"]
  dict for {clock_name entries} $port_times {
    set port_mean [lindex [summary [lmap entry $entries {lindex $entry 2}]] 1]
    foreach interface [dict keys $port_interfaces] {
      set selected [lsearch -all -inline -index 0 $entries $interface]
      if {![llength $selected]} {
        continue
      }
      set times [lmap entry $selected {lindex $entry 2}]
      set furthest [lindex $selected 0]
      foreach entry $selected {
        if {abs([lindex $entry 2] - $port_mean) > abs([lindex $furthest 2] - $port_mean)} {
          set furthest $entry
        }
      }
      say [format "  %-10s %-11s %9d %9.1f %9.1f %+12.1f  %s" $clock_name $interface [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[lindex $furthest 2] - $port_mean}] [lindex $furthest 1]]
    }
    say [format "  %s: %d port registers, mean %.1f ps" $clock_name [llength $entries] $port_mean]
  }

  # Compare the SRAM branch with the core_clk registers
  set times [lmap pin $srams {latency $pin core_clk $scene_name}]
  if {[llength $srams] && "" ni $times && [dict exists $means core_clk]} {
    lassign [summary $times] least mean most
    set lead [expr {[dict get $means core_clk] - $mean}]
    say [format "  SRAM clock pins: %d, latency %.1f to %.1f ps (mean %.1f, spread %.1f), lead over the register mean %.1f ps" \
      [llength $times] $least $most $mean [expr {$most - $least}] $lead]

    # Hold the lead within the plan's range: its floor keeps SRAM input hold at the fast
    # corner, its ceiling SRAM input setup at the slow one
    if {$scene_name eq "fast"} {
      check sram/lead/$mode/$scene_name [expr {$lead >= $sram_lead_floor}] \
        [format "lead %.1f ps, floor %.1f ps" $lead $sram_lead_floor]
    } else {
      check sram/lead/$mode/$scene_name [expr {$lead <= $sram_lead_ceiling}] \
        [format "lead %.1f ps, ceiling %.1f ps" $lead $sram_lead_ceiling]
    }
  } else {
    check sram/latency/$mode/$scene_name 0 "[llength $srams] SRAM clock pins, not every one reached by core_clk"
  }
}

# Give every SRAM clock pin a driver of its own
set shared {}
foreach name $sram_insts {
  set pin [get_pins $name/clk]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set buffered [expr {[llength $driver] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]}]
  if {[llength [loads_of $net]] != 1 || !$buffered} {
    lappend shared $name
  }
}
check sram/drivers [expr {[llength $sram_insts] == 12 && [llength $shared] == 0}] \
  [string trimright "[llength $sram_insts] SRAM clock pins, [llength $shared] without a buffer of their own [join $shared {, }]"]

# Measure the winner register's clock leaves at the slow corner
set winners {}
foreach inst [$block getInsts] {
  if {[string match u_cost.best_* [$inst getName]]} {
    lappend winners [$inst getName]
  }
}
set leaves {}
foreach name $winners {
  set net [get_nets -of_objects [get_pins $name/CLK]]
  dict incr leaves [get_full_name $net]
}
check winner/registers [expr {[llength $winners] > 0}] "[llength $winners] winner register flops (u_cost.best_*) on [dict size $leaves] clock leaves"

# Estimate each leaf with five more SDFHx1 clock pins, from the slew that the driver gives into
# a lumped load with and without them. The lumped load replaces the leaf's own parasitics, so
# the leaves are measured first.
set sink_pin_cap 0.0
foreach lib_pin [get_lib_pins */SDFHx1_ASAP7_75t_*/CLK] {
  set sink_pin_cap [expr {max($sink_pin_cap, [get_property $lib_pin capacitance])}]
}
set added_cap [expr {5 * $sink_pin_cap}]
proc leaf_slew {net} {
  global slow
  tcl::mathfunc::max {*}[lmap pin [loads_of $net] {pin_slew $pin $slow}]
}

set measured {}
dict for {leaf registers_on_leaf} $leaves {
  set net [get_nets $leaf]
  set wire_cap [expr {[$net wire_capacitance $slow max] * 1e15}]
  dict set measured $leaf [list [llength [loads_of $net]] $registers_on_leaf [leaf_slew $net] $wire_cap]
}
say ""
say [format "Winner clock leaves at the slow corner, five more sinks at %.3f fF each" $sink_pin_cap]
say [format "  %-56s %5s %9s %9s %11s" Leaf Loads Winners "Slew (ps)" "+5 (ps)"]
dict for {leaf entry} $measured {
  lassign $entry loads registers_on_leaf worst wire_cap
  set net [get_nets $leaf]
  set_load $wire_cap $net
  set before [leaf_slew $net]
  set_load [expr {$wire_cap + $added_cap}] $net
  set after [leaf_slew $net]
  set estimate [expr {$worst + $after - $before}]
  say [format "  %-56s %5d %9d %9.1f %11.1f" $leaf $loads $registers_on_leaf $worst $estimate]
  check winner/leaf/$leaf [expr {$estimate <= $limit}] \
    [format "%d loads, %.1f ps now, %.1f ps with five more sinks, limit %.1f ps" $loads $worst $estimate $limit]
}

finish "check_clocks: mode $mode"
