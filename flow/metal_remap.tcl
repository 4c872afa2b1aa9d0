# Cone remap onto spare kinds

# The cones of flow/eco_cone.tcl are written as one Verilog module from each cell's
# Liberty function, mapped by Yosys to the gates that the islands hold, and read back as a
# gate list for flow/metal_map.tcl
source flow/setup.tcl
source flow/liberty_functions.tcl
set dir $build/metal
set yosys [expr {[info exists ::env(YOSYS)] ? $::env(YOSYS) : "yosys"}]
set spare_record $::env(SPARE_RECORD)
source $dir/cone.tcl

# Read the spare kinds and check each master against the gate that it stands for
set kind_masters [dict create]
set channel [open $spare_record]
while {[gets $channel line] >= 0} {
  if {[regexp {^spare_\d+_([a-z]+)\d+$} [lindex $line 0] -> kind]} {
    dict set kind_masters $kind [lindex $line 1]
  }
}
close $channel

set gate_kinds {
  {$_NOT_} inv {A A} Y {!A}
  {$_BUF_} buf {A A} Y {A}
  {$_NAND_} nand {A A B B} Y {!(A*B)}
  {$_NOR_} nor {A A B B} Y {!(A+B)}
  {$_XOR_} xor {A A B B} Y {A^B}
  {$_AOI4_} aoi {A A1 B A2 C B1 D B2} Y {!((A1*A2)+(B1*B2))}
  {$_OAI4_} oai {A A1 B A2 C B1 D B2} Y {!((A1+A2)*(B1+B2))}
  ao ao {A A1 B A2 C B1 D B2} Y {(A1*A2)+(B1*B2)}
}

foreach {type kind pins output function} $gate_kinds {
  if {![dict exists $kind_masters $kind]} {
    continue
  }
  set master [dict get $kind_masters $kind]
  set spare_pins [lsort [dict values $pins]]
  set functions [output_functions $master]
  if {[dict keys $functions] ne $output
      || [truth_table [dict get $functions $output] $spare_pins] ne [truth_table $function $spare_pins]} {
    error "metal_remap: spare kind $kind ($master) does not compute $function"
  }
}
puts "metal_remap: spare kinds [join [lmap {kind master} $kind_masters {string cat $kind " " $master}] {, }]"

# Let a gate take another spare kind, with its remaining inputs tied, where its own kind
# is short: each island holds one NOR but two NAND and a spare AOI22 and OAI22
set alternatives {
  nor aoi {A A1 B B1} {A2 1 B2 1}
  nand oai {A A1 B B1} {A2 0 B2 0}
  inv nand {A A} {B 1}
}
set kind_functions [dict create]
foreach {type kind pins output function} $gate_kinds {
  dict set kind_functions $kind [list [lsort -unique [dict values $pins]] $function]
}
set usable {}
foreach {kind other pin_map ties} $alternatives {
  if {![dict exists $kind_masters $kind] || ![dict exists $kind_masters $other]} {
    continue
  }
  lassign [dict get $kind_functions $kind] pins function
  set names [dict create]
  dict for {pin other_pin} $pin_map {
    dict set names $other_pin "\$value($pin)"
  }
  dict for {pin value} $ties {
    dict set names $pin $value
  }
  set other_function [dict get [output_functions [dict get $kind_masters $other]] Y]
  if {[truth_table $other_function $pins $names] ne [truth_table $function $pins]} {
    error "metal_remap: a $other spare with $ties does not compute a $kind"
  }
  lappend usable $kind $other $pin_map $ties
}

# Name the cone's inputs: register outputs, ports and tapped nets
set inputs [dict create]
proc signal {reference} {
  global inputs
  if {[lindex $reference 0] eq "net"} {
    return n_[lindex $reference 1]
  }
  if {![dict exists $inputs $reference]} {
    dict set inputs $reference i_[dict size $inputs]
  }
  dict get $inputs $reference
}

# Write the cells as assignments
set assignments {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set pin_names [dict create]
  foreach {term reference} $pins {
    dict set pin_names $term [signal $reference]
  }
  dict for {term function} [output_functions $master] {
    if {![dict exists $pin_names $term]} {
      continue
    }
    lappend assignments "  assign [dict get $pin_names $term] = [expression $function $pin_names ~];"
  }
}
set index 0
foreach end $eco_ends {
  lappend assignments "  assign o_$index = [signal [lindex $end end]];"
  incr index
}
set output_names [lmap index [lsearch -all $eco_ends *] {string cat o_ $index}]
set ports [concat [dict values $inputs] $output_names]

set file [open $dir/cone.v w]
puts $file "module cone ([join $ports {, }]);"
foreach name [dict values $inputs] {
  puts $file "  input $name;"
}
foreach name $output_names {
  puts $file "  output $name;"
}
for {set net 0} {$net < $eco_net_count} {incr net} {
  puts $file "  wire n_$net;"
}
puts $file [join $assignments \n]
puts $file "endmodule"
close $file
puts "metal_remap: [llength $eco_cells] cells, [dict size $inputs] inputs and [llength $eco_ends] ends written to $dir/cone.v"

# Map to the island gates
set script [join [list \
  "read_verilog $dir/cone.v" \
  "hierarchy -top cone" \
  "proc" \
  "opt" \
  "techmap" \
  "opt" \
  "abc -g NAND,NOR,XOR,AOI4,OAI4" \
  "opt_clean -purge" \
  "stat" \
  "write_blif -icells $dir/cone.blif"] "; "]
if {[catch {exec $yosys -q -l $dir/yosys.log -p $script} message]} {
  error "metal_remap: Yosys failed, see $dir/yosys.log: $message"
}

# Read the gate list back
set cells {}
set aliases [dict create]
set channel [open $dir/cone.blif]
set lines [split [read $channel] \n]
close $channel
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\.subckt (\S+) (.*)$} $line -> type connections]} {
    set pins [dict create]
    foreach connection $connections {
      lassign [split $connection =] pin signal
      dict set pins $pin $signal
    }
    lappend cells [list $type $pins]
  } elseif {[regexp {^\.names (\S+) (\S+)$} $line -> from to]} {
    if {[lindex $lines [expr {$index + 1}]] ne "1 1"} {
      error "metal_remap: unexpected cover for $to in $dir/cone.blif"
    }
    dict set aliases $to $from
  } elseif {[regexp {^\.names} $line] && $line ni {{.names $true} {.names $false} {.names $undef}}
            || [regexp {^\.(gate|latch|model|subckt)} $line] && ![regexp {^\.model cone$} $line]} {
    error "metal_remap: unread line in $dir/cone.blif: $line"
  }
}

# Fold each AOI whose output only an inverter reads into an AO22
set loads [dict create]
foreach cell $cells {
  lassign $cell type pins
  dict for {pin signal} $pins {
    if {$pin ne "Y"} {
      dict lappend loads $signal $cell
    }
  }
}
foreach to [dict keys $aliases] {
  dict lappend loads [dict get $aliases $to] alias
}
set folded {}
set dropped [dict create]
foreach cell $cells {
  lassign $cell type pins
  set output [dict get $pins Y]
  if {$type eq {$_AOI4_} && [dict exists $loads $output] && [llength [dict get $loads $output]] == 1
      && $output ni $output_names} {
    set load [lindex [dict get $loads $output] 0]
    if {$load ne "alias" && [lindex $load 0] eq {$_NOT_}} {
      dict set pins Y [dict get [lindex $load 1] Y]
      lappend folded [list ao $pins]
      dict set dropped $load 1
      continue
    }
  }
  lappend folded $cell
}
set cells [lmap cell $folded {expr {[dict exists $dropped $cell] ? [continue] : $cell}}]

# Name each signal as a cone reference, a constant or a new net
set input_references [dict create]
dict for {reference name} $inputs {
  dict set input_references $name $reference
}
set new_nets [dict create]
proc reference {signal} {
  global input_references new_nets aliases
  for {set depth 0} {[dict exists $aliases $signal] && $depth < 100} {incr depth} {
    set signal [dict get $aliases $signal]
  }
  switch -- $signal {
    {$true} { return {constant 1} }
    {$false} { return {constant 0} }
    {$undef} { error "metal_remap: the mapped cone reads an undefined value" }
  }
  if {[dict exists $input_references $signal]} {
    return [dict get $input_references $signal]
  }
  if {![dict exists $new_nets $signal]} {
    dict set new_nets $signal [dict size $new_nets]
  }
  list net [dict get $new_nets $signal]
}

# Turn the cells into spare gates
set type_kinds [dict create]
foreach {type kind pins output function} $gate_kinds {
  dict set type_kinds $type [list $kind $pins]
}
set gates {}
set counts [dict create]
set index 0
foreach cell $cells {
  lassign $cell type pins
  if {![dict exists $type_kinds $type]} {
    error "metal_remap: Yosys gave a $type, which no spare kind stands for"
  }
  lassign [dict get $type_kinds $type] kind pin_map
  if {![dict exists $kind_masters $kind]} {
    error "metal_remap: the cone needs a $kind gate, which the islands do not hold"
  }
  set connections {}
  dict for {pin signal} $pins {
    if {$pin eq "Y"} {
      lappend connections Y [reference $signal]
    } else {
      lappend connections [dict get $pin_map $pin] [reference $signal]
    }
  }
  lappend gates [list g$index $kind $connections]
  dict incr counts $kind
  incr index
}
set ends {}
set index 0
foreach end $eco_ends {
  lappend ends [lreplace $end end end [reference o_$index]]
  incr index
}

# Read a tapped net through one spare buffer where more than one gate reads it, so that
# the tapped logic (the compare and select for one) sees a single extra pin
set tap_loads [dict create]
foreach gate $gates {
  foreach {pin reference} [lindex $gate 2] {
    if {$pin ne "Y" && [lindex $reference 0] eq "tap"} {
      dict incr tap_loads $reference
    }
  }
}
foreach end $ends {
  if {[lindex $end end 0] eq "tap"} {
    dict incr tap_loads [lindex $end end]
  }
}
dict for {tap count} $tap_loads {
  if {$count < 2 || ![dict exists $kind_masters buf]} {
    continue
  }
  set buffered [list net [dict size $new_nets]]
  dict set new_nets "tap [dict size $new_nets]" [dict size $new_nets]
  set gates [lmap gate $gates {
    lassign $gate name kind connections
    list $name $kind [lmap item $connections {expr {$item eq $tap ? $buffered : $item}}]
  }]
  set ends [lmap end $ends {expr {[lindex $end end] eq $tap ? [lreplace $end end end $buffered] : $end}}]
  lappend gates [list g[llength $gates] buf [list A $tap Y $buffered]]
  dict incr counts buf
  puts "metal_remap: [lrange $tap 1 2] is read through a spare buffer by its $count loads"
}
puts "metal_remap: [llength $gates] gates ([join [lmap {kind count} [lsort -stride 2 $counts] {string cat "$count $kind"}] {, }]), [dict size $new_nets] nets"

# Prove the gate list against the cone, each gate by its spare master's function
proc gate_signal {reference} {
  global inputs
  switch [lindex $reference 0] {
    net { return m_[lindex $reference 1] }
    constant { return "1'b[lindex $reference 1]" }
  }
  dict get $inputs $reference
}
set assignments {}
foreach gate $gates {
  lassign $gate name kind connections
  set pin_names [dict create]
  foreach {pin reference} $connections {
    dict set pin_names $pin [gate_signal $reference]
  }
  set function [dict get [output_functions [dict get $kind_masters $kind]] Y]
  lappend assignments "  assign [dict get $pin_names Y] = [expression $function $pin_names ~];"
}
set index 0
foreach end $ends {
  lappend assignments "  assign o_$index = [gate_signal [lindex $end end]];"
  incr index
}
set file [open $dir/gates.v w]
puts $file "module gates ([join $ports {, }]);"
foreach name [dict values $inputs] {
  puts $file "  input $name;"
}
foreach name $output_names {
  puts $file "  output $name;"
}
for {set net 0} {$net < [dict size $new_nets]} {incr net} {
  puts $file "  wire m_$net;"
}
puts $file [join $assignments \n]
puts $file "endmodule"
close $file
set script [join [list \
  "read_verilog $dir/cone.v $dir/gates.v" \
  "proc" \
  "miter -equiv -flatten -make_outputs cone gates miter" \
  "hierarchy -top miter" \
  "sat -verify -prove trigger 0 -show-inputs miter"] "; "]
if {[catch {exec $yosys -q -l $dir/prove.log -p $script} message]} {
  error "metal_remap: the gate list differs from the cone, see $dir/prove.log"
}
puts "metal_remap: the gate list computes the cone's ends, proved by Yosys"

set file [open $dir/gates.tcl w]
puts $file "# Spare gates of the metal-only cones, written by flow/metal_remap.tcl"
puts $file [list set metal_gates $gates]
puts $file [list set metal_ends $ends]
puts $file [list set metal_net_count [dict size $new_nets]]
puts $file [list set metal_alternatives $usable]
puts $file [list set metal_inputs $inputs]
close $file
