# ECO fan-in cones

# Read the netlist of the patched RTL and write out the fan-in cones of the registers that
# the patch adds, of the pins whose logic it changes and of the output ports whose driver
# it changes, back to registers, ports, ties and tapped nets. The ECO stage rebuilds these
# cones in the base database, the metal-only stage in spare cells.
source flow/setup.tcl
set eco_netlist $::env(ECO_NETLIST)
set base_netlist $::env(BASE_NETLIST)
set output $::env(CONE_FILE)

# Pins whose fan-in the patch changes, by default the take condition of the running best,
# which enables the winner register's clock gate. An empty CHANGED_PINS names none.
set changed_pins [expr {[info exists ::env(CHANGED_PINS)] ? $::env(CHANGED_PINS) : {u_cost.u_winner_gate.u_icg/ENA}}]

# Output ports whose driver changes, and pins whose net the new logic reads as it stands
# in the target database instead of rebuilding its fan-in
set changed_ports [expr {[info exists ::env(CHANGED_PORTS)] ? $::env(CHANGED_PORTS) : {}}]
set tap_pins [expr {[info exists ::env(TAP_PINS)] ? $::env(TAP_PINS) : {}}]

read_verilog $eco_netlist
link_design $design
set block [ord::get_db_block]

# Collect the register names of the base netlist
proc register_names {netlist} {
  set names [dict create]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(DFF\S+|SDF\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
      dict set names [string map {[ \\[ ] \\]} $name] 1
    }
  }
  close $file
  return $names
}
set base_registers [register_names $base_netlist]
if {[dict size $base_registers] == 0} {
  error "eco_cone: no register found in $base_netlist"
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}
}

# Registers and macros bound the cones
proc is_boundary {inst} {
  expr {[is_register $inst] || [[$inst getMaster] isBlock]}
}

# Find the registers that the patch adds. Synthesis names a few registers by number, and
# such a name can differ between the two netlists: pair them where exactly one is left on
# each side, else stop.
set new_registers {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $base_registers [$inst getName]]} {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
      lappend unnamed [$inst getName]
    } else {
      lappend new_registers $inst
    }
  }
}
set eco_names [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set eco_names [$inst getName] 1
  }
}
set base_unnamed [lsearch -all -inline -regexp [dict keys $base_registers] {^_[0-9]+_$}]
set base_unnamed [lmap name $base_unnamed {expr {[dict exists $eco_names $name] ? [continue] : $name}}]
set renamed [dict create]
if {[llength $unnamed] == 1 && [llength $base_unnamed] == 1} {
  dict set renamed [lindex $unnamed 0] [lindex $base_unnamed 0]
  puts "eco_cone: register [lindex $unnamed 0] is [lindex $base_unnamed 0] of the base"
} elseif {[llength $unnamed] || [llength $base_unnamed]} {
  error "eco_cone: numbered registers without a match: [join $unnamed {, }] against [join $base_unnamed {, }]"
}
puts "eco_cone: [llength $new_registers] registers added: [join [lmap inst $new_registers {$inst getName}] {, }]"

# Find the tapped nets
set tap_nets [dict create]
foreach pin $tap_pins {
  lassign [split $pin /] inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
    error "eco_cone: tap pin $pin is not connected in the patched netlist"
  }
  dict set tap_nets [[[$inst findITerm $term] getNet] getName] [list tap $inst_name $term]
}

# Name what drives a net: a tapped net, a register output, an input port, or a net of the
# cone. A net that also leaves through an output port is named by its driver.
proc net_source {net} {
  global block cone_nets pending renamed tap_nets
  if {[dict exists $tap_nets [$net getName]]} {
    return [dict get $tap_nets [$net getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_boundary $inst]} {
      set name [$inst getName]
      if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
      }
      return [list register $name [[$iterm getMTerm] getName]]
    }
    if {![dict exists $cone_nets [$net getName]]} {
      dict set cone_nets [$net getName] [dict size $cone_nets]
      lappend pending $inst
    }
    return [list net [dict get $cone_nets [$net getName]]]
  }
  error "eco_cone: net [$net getName] has no driver"
}

# Walk every cone back from its end points
set cone_nets [dict create]
set pending {}
set ends {}
foreach inst $new_registers {
  lappend ends [list register [$inst getName] [[$inst getMaster] getName] D [net_source [[$inst findITerm D] getNet]]]
}
foreach pin $changed_pins {
  lassign [split $pin /] inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_cone: $inst_name is not in the ECO netlist"
  }
  lappend ends [list pin $inst_name $term [net_source [[$inst findITerm $term] getNet]]]
}

# A changed port's cone starts at the cell that drives its net, since the net itself
# names the port
foreach port $changed_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "eco_cone: $port is not an output port of the patched netlist"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_cone: port $port has no driving cell"
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    set source [list register [$inst getName] [[$driver getMTerm] getName]]
  } else {
    set net [$bterm getNet]
    dict set cone_nets [$net getName] [dict size $cone_nets]
    lappend pending $inst
    set source [list net [dict get $cone_nets [$net getName]]]
  }
  lappend ends [list port $port $source]
}
set cells {}
set done [dict create]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict exists $done [$inst getName]]} {
    continue
  }
  dict set done [$inst getName] 1
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set term [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {![dict exists $cone_nets [$net getName]]} {
        dict set cone_nets [$net getName] [dict size $cone_nets]
      }
      lappend pins $term [list net [dict get $cone_nets [$net getName]]]
    } else {
      lappend pins $term [net_source $net]
    }
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
puts "eco_cone: [llength $cells] cells in the cones, [dict size $cone_nets] nets"

# Stop where the cones rebuild logic that drives a tapped net. Synthesis may read the
# tapped logic's inner nets instead of the net itself, and the cones would then copy it,
# the compare and select of the winner gate's enable for one. A few shared decode cells
# are allowed (TAP_COPY_LIMIT, 4 by default).
set copy_limit [expr {[info exists ::env(TAP_COPY_LIMIT)] ? $::env(TAP_COPY_LIMIT) : 4}]
set tapped_logic [dict create]
set pending {}
foreach name [dict keys $tap_nets] {
  lappend pending [$block findNet $name]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [is_boundary $inst] || [dict exists $tapped_logic [$inst getName]]} {
      continue
    }
    dict set tapped_logic [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set copied [lmap cell $cells {expr {[dict exists $tapped_logic [lindex $cell 0]] ? [lindex $cell 0] : [continue]}}]
if {[llength $tap_pins]} {
  puts "eco_cone: [llength $copied] cells of the cones also drive a tapped net [join [lrange $copied 0 4] {, }]"
}
if {[llength $copied] > $copy_limit} {
  error "eco_cone: the new logic reads the tapped logic's inner nets and copies [llength $copied] of its cells, over $copy_limit. Keep the tapped net as a boundary in synthesis."
}

# Trace each new register's clock back through buffers to its port or clock gate
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco_cone: the clock of [$inst getName] reaches no clock port or clock gate through buffers"
}
set clocks {}
foreach inst $new_registers {
  lappend clocks [$inst getName] [clock_source $inst]
}

# Write the cones as Tcl lists for the ECO stage
set file [open $output w]
puts $file "# ECO fan-in cones, written by flow/eco_cone.tcl from $eco_netlist"
puts $file [list set eco_ends $ends]
puts $file [list set eco_cells $cells]
puts $file [list set eco_net_count [dict size $cone_nets]]
puts $file [list set eco_clocks $clocks]
close $file
