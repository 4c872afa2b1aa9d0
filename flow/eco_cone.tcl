# ECO fan-in cones

# Read the netlist of the patched RTL and write out the fan-in cones of the registers that
# the patch adds and of the pins whose logic it changes, back to registers, ports and ties.
# The ECO stage rebuilds these cones in the base database.
source flow/setup.tcl
set eco_netlist $::env(ECO_NETLIST)
set base_netlist $::env(BASE_NETLIST)
set output $::env(CONE_FILE)

# Pins whose fan-in the patch changes: the take condition of the running best, which
# enables the winner register's clock gate
set changed_pins {u_cost.u_winner_gate.u_icg/ENA}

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

# Name what drives a net: a register output, an input port, or a net of the cone
proc net_source {net} {
  global block cone_nets pending renamed
  if {[llength [$net getBTerms]] > 0} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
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

# Write the cones as Tcl lists for the ECO stage
set file [open $output w]
puts $file "# ECO fan-in cones, written by flow/eco_cone.tcl from $eco_netlist"
puts $file [list set eco_ends $ends]
puts $file [list set eco_cells $cells]
puts $file [list set eco_net_count [dict size $cone_nets]]
close $file
