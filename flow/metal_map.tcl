# Spare mapping of the metal-only change

# Wire the gate list of flow/metal_remap.tcl into free spare cells of the ECO revision's
# final database. No cell is added, removed, moved or resized: only the used spares' pins,
# the island tie nets and the nets that the new logic reads or drives change.
source flow/setup.tcl
source flow/spare_cells.tcl
source flow/liberty_functions.tcl
source flow/wire_type.tcl
set base $::env(BASE)
set dir $build/metal
read_db $base/final/final.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
check_spare_cells $::env(SPARE_RECORD)
source $dir/cone.tcl
source $dir/gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Let the global router follow the edits
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Trace a clock pin back through the tree's buffers to its port or clock gate
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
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
  return ""
}

# Collect the free spares by kind: a spare is free while every input but its clock and
# scan pins sits on its island's tie nets
set free [dict create]
set spare_count [dict create]
set island_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> island kind] || $kind in {tiehi tielo}} {
    continue
  }
  dict incr spare_count $kind
  dict set island_of [$inst getName] $island
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp "^spare_${island}_(high|low)\$" [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    set clock [expr {$kind eq "flop" ? [clock_source [$inst findITerm CLK]] : ""}]
    dict lappend free $kind [list $inst [centre $inst] $clock]
  }
}
puts "metal_map: free spares [join [lmap {kind spares} $free {string cat "[llength $spares] $kind"}] {, }]"

# Find the database pin that a cone reference reads, for the inputs that stand already
proc fixed_iterm {reference} {
  global block
  lassign $reference kind name term
  switch $kind {
    register - tap {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "metal_map: $kind $name/$term is not in the ECO revision's database"
      }
      return [$inst findITerm $term]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "metal_map: $name is not an input port of the ECO revision's database"
      }
      return $bterm
    }
  }
  error "metal_map: unknown reference $reference"
}

proc fixed_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  centre [$object getInst]
}

# Find the output buffer that drives a port: its input is the end of the port's cone
proc port_buffer {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "metal_map: $name is not an output port of the ECO revision's database"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "metal_map: port $name has no output buffer"
}

# Build the nodes to map, the new registers and the gates, with the nets between them.
# A net's members are nodes and the fixed points of the pins that already stand.
set new_registers [dict create]
foreach {name clock} $eco_clocks {
  dict set new_registers $name [dict size $new_registers]
}
set nodes {}
foreach end $metal_ends {
  if {[lindex $end 0] eq "register"} {
    lappend nodes [list flop [lindex $end 1] [dict get $eco_clocks [lindex $end 1]]]
  }
}
foreach gate $metal_gates {
  lappend nodes [list [lindex $gate 1] [lindex $gate 0] ""]
}
if {[llength $nodes] - [llength $metal_gates] != [dict size $new_registers]} {
  error "metal_map: the new registers and the register ends do not agree"
}

proc net_key {reference} {
  global new_registers
  lassign $reference kind name
  if {$kind eq "register" && [dict exists $new_registers $name]} {
    return [list flop $name]
  }
  return $reference
}

set members [dict create]
set node_index 0
foreach end $metal_ends {
  if {[lindex $end 0] eq "register"} {
    set register_node([lindex $end 1]) $node_index
    dict lappend members [net_key [list flop [lindex $end 1]]] [list node $node_index]
    incr node_index
  }
}
foreach gate $metal_gates {
  foreach {pin reference} [lindex $gate 2] {
    if {[lindex $reference 0] ne "constant"} {
      dict lappend members [net_key $reference] [list node $node_index]
    }
  }
  incr node_index
}
foreach end $metal_ends {
  set reference [lindex $end end]
  if {[lindex $reference 0] eq "constant"} {
    continue
  }
  switch [lindex $end 0] {
    register {
      dict lappend members [net_key $reference] [list node $register_node([lindex $end 1])]
    }
    port {
      dict lappend members [net_key $reference] [list point [fixed_point [port_buffer [lindex $end 1]]]]
    }
    pin {
      set inst [$block findInst [lindex $end 1]]
      dict lappend members [net_key $reference] [list point [centre $inst]]
    }
  }
}
dict for {key list} $members {
  if {[lindex $key 0] in {register tap port} && ![dict exists $new_registers [lindex $key 1]]} {
    dict lappend members $key [list point [fixed_point [fixed_iterm $key]]]
  }
}
set node_nets [lrepeat [llength $nodes] {}]
dict for {key list} $members {
  foreach member $list {
    if {[lindex $member 0] eq "node"} {
      set index [lindex $member 1]
      lset node_nets $index [lsort -unique [concat [lindex $node_nets $index] [list $key]]]
    }
  }
}

# Place each node at the mean of its nets' other members, the unmapped nodes starting at
# the mean of the fixed points
set points {}
dict for {key list} $members {
  foreach member $list {
    if {[lindex $member 0] eq "point"} {
      lappend points [lindex $member 1]
    }
  }
}
set start [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
set position [lrepeat [llength $nodes] $start]
set mapped [lrepeat [llength $nodes] ""]

proc member_point {member} {
  global position
  expr {[lindex $member 0] eq "point" ? [lindex $member 1] : [lindex $position [lindex $member 1]]}
}

# Weigh a tapped net ten times, so that its reader takes the spare nearest the tapped pin
# and the tapped logic sees little wire
proc net_weight {key} {
  expr {[lindex $key 0] eq "tap" ? 10 : 1}
}

# Give the weighted mean of the other pins on a node's nets
proc pin_mean {index} {
  global node_nets members
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach key [lindex $node_nets $index] {
    set weight [net_weight $key]
    foreach member [dict get $members $key] {
      if {$member ne [list node $index]} {
        lassign [member_point $member] x y
        set x_sum [expr {$x_sum + $weight * $x}]
        set y_sum [expr {$y_sum + $weight * $y}]
        incr count $weight
      }
    }
  }
  expr {$count ? [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] : ""}
}

proc settle {} {
  global nodes position mapped
  for {set pass 0} {$pass < 40} {incr pass} {
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      set mean [pin_mean $index]
      if {[lindex $mapped $index] eq "" && $mean ne ""} {
        lset position $index $mean
      }
    }
  }
}

# Count the pins of a node's nets that stand already or are mapped
proc anchors {index} {
  global node_nets members mapped
  set count 0
  foreach key [lindex $node_nets $index] {
    foreach member [dict get $members $key] {
      if {[lindex $member 0] eq "point" || ([lindex $member 1] != $index && [lindex $mapped [lindex $member 1]] ne "")} {
        incr count
      }
    }
  }
  return $count
}

# List the spare kinds that can take each gate kind: its own, then the other kinds of
# flow/metal_remap.tcl with tied inputs. Another kind counts 5 um farther, so that a gate
# takes it only where its own kind lies farther still.
set options [dict create]
foreach node $nodes {
  dict set options [lindex $node 0] [list [list [lindex $node 0] {} {} 0]]
}
foreach {kind other pin_map ties} $metal_alternatives {
  if {[dict exists $options $kind]} {
    dict lappend options $kind [list $other $pin_map $ties [expr {5 * $dbu}]]
  }
}

proc spare_kind {inst} {
  regexp {^spare_\d+_([a-z]+)\d+$} [$inst getName] -> kind
  return $kind
}

# Rank the free spares that can take a node by their distance from a point, nearest first
proc ranked_spares {index point} {
  global nodes options free
  lassign [lindex $nodes $index] kind name clock
  set ranked {}
  foreach option [dict get $options $kind] {
    lassign $option spare_kind pin_map ties penalty
    if {![dict exists $free $spare_kind]} {
      continue
    }
    set spare_index 0
    foreach spare [dict get $free $spare_kind] {
      if {$kind ne "flop" || [lindex $spare 2] eq $clock} {
        lappend ranked [list [expr {[distance [lindex $spare 1] $point] + $penalty}] $spare_kind $spare_index]
      }
      incr spare_index
    }
  }
  lsort -real -index 0 $ranked
}

# Take a free spare for a node, and give back the one that it held
proc take_spare {index spare_kind spare_index} {
  global free mapped position
  set spare [lindex [dict get $free $spare_kind] $spare_index]
  set held [lindex $mapped $index]
  set spares [lreplace [dict get $free $spare_kind] $spare_index $spare_index]
  dict set free $spare_kind $spares
  if {$held ne ""} {
    dict lappend free [spare_kind $held] [list $held [lindex $position $index] [lindex $spare 2]]
  }
  lset mapped $index [lindex $spare 0]
  lset position $index [lindex $spare 1]
}

# Map the node with the most standing pins first, onto the nearest free spare that can
# take it (a flop's clock must match), and settle the rest again
for {set round 0} {$round < [llength $nodes]} {incr round} {
  settle
  set best ""
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    if {[lindex $mapped $index] eq "" && ($best eq "" || [anchors $index] > [anchors $best])} {
      set best $index
    }
  }
  lassign [lindex $nodes $best] kind name clock
  set ranked [ranked_spares $best [lindex $position $best]]
  if {![llength $ranked]} {
    error "metal_map: no free $kind spare [expr {$kind eq "flop" ? "on $clock " : ""}]is left for $name"
  }
  take_spare $best {*}[lrange [lindex $ranked 0] 1 2]
}

# Improve the greedy choice by moves to free spares and swaps of like nodes while the
# nets' half-perimeter length drops. Each island holds one NOR and one XOR, so the first
# choices of a chain can leave its later gates far away.
proc net_length {key} {
  global members
  set xs {}
  set ys {}
  foreach member [dict get $members $key] {
    lassign [member_point $member] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[net_weight $key] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc nodes_length {indices} {
  global node_nets
  set keys {}
  foreach index $indices {
    lappend keys {*}[lindex $node_nets $index]
  }
  tcl::mathop::+ 0 {*}[lmap key [lsort -unique $keys] {net_length $key}]
}

proc total_length {} {
  global members
  tcl::mathop::+ 0 {*}[lmap key [dict keys $members] {net_length $key}]
}

proc penalty {index} {
  global nodes
  expr {[spare_kind [lindex $::mapped $index]] eq [lindex $nodes $index 0] ? 0 : 5 * $::dbu}
}

set greedy_length [total_length]
for {set pass 0} {$pass < 10} {incr pass} {
  set improved 0
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    lassign [lindex $nodes $index] kind name clock

    # Try the free spares nearest the mean of the node's other pins
    foreach candidate [lrange [ranked_spares $index [pin_mean $index]] 0 7] {
      lassign $candidate gap spare_kind spare_index
      set spare [lindex [dict get $free $spare_kind] $spare_index]
      if {$spare eq ""} {
        continue
      }
      set before [expr {[nodes_length $index] + [penalty $index]}]
      set here [lindex $position $index]
      lset position $index [lindex $spare 1]
      set after [expr {[nodes_length $index] + ($spare_kind eq $kind ? 0 : 5 * $dbu)}]
      lset position $index $here
      if {$after < $before - 1e-3 * $dbu} {
        take_spare $index $spare_kind $spare_index
        set improved 1
        break
      }
    }

    # Try swaps with the other nodes of the kind
    for {set other 0} {$other < [llength $nodes]} {incr other} {
      if {$other == $index || [lindex $nodes $other 0] ne $kind || [lindex $nodes $other 2] ne $clock} {
        continue
      }
      set before [nodes_length [list $index $other]]
      set here [lindex $position $index]
      lset position $index [lindex $position $other]
      lset position $other $here
      if {[nodes_length [list $index $other]] < $before - 1e-3 * $dbu} {
        set inst [lindex $mapped $index]
        lset mapped $index [lindex $mapped $other]
        lset mapped $other $inst
        set improved 1
      } else {
        lset position $other [lindex $position $index]
        lset position $index $here
      }
    }
  }
  if {!$improved} {
    break
  }
}
puts [format "metal_map: %.1f um of weighted half-perimeter wire after the nearest-spare choice, %.1f um after %d passes of moves and swaps" \
  [expr {$greedy_length / $dbu}] [expr {[total_length] / $dbu}] [expr {$pass + 1}]]

# Clear dont-touch on what is rewired, and set it again afterwards
set held {}
proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

# Find or create the database net of a reference, for the pin of a spare of an island
set touched [dict create]
set new_nets [dict create]
proc reference_net {reference island} {
  global block new_nets touched mapped register_node
  lassign $reference kind name term
  switch $kind {
    constant {
      set net [$block findNet spare_${island}_[expr {$name ? "high" : "low"}]]
      if {$net eq "NULL"} {
        error "metal_map: island $island has no tie net"
      }
    }
    net {
      if {![dict exists $new_nets $name]} {
        if {[$block findNet metal_net_$name] ne "NULL"} {
          error "metal_map: net metal_net_$name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block metal_net_$name]
      }
      set net [dict get $new_nets $name]
    }
    default {
      if {[info exists register_node($name)]} {
        set iterm [[lindex $mapped $register_node($name)] findITerm $term]
      } else {
        set iterm [fixed_iterm $reference]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block metal_[string map {\\ "" [ _ ] _ . _ / _ $ _} $name]_$term]
        release [$iterm getInst]
        $iterm connect $net
      }
    }
  }
  release $net
  dict set touched [$net getName] $net
  return $net
}

proc rewire {iterm net} {
  global touched
  release [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    release [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

# Wire the gates, the new registers' data and the changed ports
set index [dict size $new_registers]
set uses {}
set endpoints {}
foreach gate $metal_gates {
  lassign $gate name kind connections
  set inst [lindex $mapped $index]
  set island [dict get $island_of [$inst getName]]
  set option [lsearch -inline -index 0 [dict get $options $kind] [spare_kind $inst]]
  lassign $option spare_kind pin_map ties
  foreach {pin reference} $connections {
    set spare_pin [expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}]
    if {[$inst findITerm $spare_pin] eq "NULL"} {
      error "metal_map: [$inst getName] has no pin $spare_pin"
    }
    rewire [$inst findITerm $spare_pin] [reference_net $reference $island]
  }
  foreach {pin value} $ties {
    rewire [$inst findITerm $pin] [reference_net [list constant $value] $island]
  }
  lappend uses [list [$inst getName] $kind $island $name]
  incr index
}
foreach end $metal_ends {
  set reference [lindex $end end]
  switch [lindex $end 0] {
    register {
      set inst [lindex $mapped $register_node([lindex $end 1])]
      set island [dict get $island_of [$inst getName]]
      rewire [$inst findITerm D] [reference_net $reference $island]
      lappend uses [list [$inst getName] flop $island [lindex $end 1]]
      lappend endpoints [list pin [$inst getName]/D]
    }
    port {
      set iterm [port_buffer [lindex $end 1]]
      set island ""
      if {[lindex $reference 0] eq "constant"} {
        set nearest ""
        dict for {spare island_number} $island_of {
          set gap [distance [centre [$block findInst $spare]] [centre [$iterm getInst]]]
          if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list $island_number $gap]
          }
        }
        set island [lindex $nearest 0]
      }
      rewire $iterm [reference_net $reference $island]
      lappend endpoints [list port [lindex $end 1]]
    }
    pin {
      set iterm [[$block findInst [lindex $end 1]] findITerm [lindex $end 2]]
      rewire $iterm [reference_net $reference ""]
      lappend endpoints [list pin [lindex $end 1]/[lindex $end 2]]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
foreach net [dict values $new_nets] {
  dict set touched [$net getName] $net
}
puts "metal_map: [llength $uses] spares wired, [dict size $new_nets] nets created, [dict size $touched] nets touched"

# Report what was taken and what is left
set used_kinds [dict create]
foreach use [lsort -index 0 $uses] {
  lassign $use spare kind island name
  dict incr used_kinds [spare_kind [$block findInst $spare]]
  set role [expr {[spare_kind [$block findInst $spare]] eq $kind ? "" : " as a $kind"}]
  puts "metal_map: $spare (island $island) takes $name$role"
}
set file [open $dir/spares_used.txt w]
foreach use [lsort -index 0 $uses] {
  puts $file $use
}
close $file
set file [open $dir/endpoints.txt w]
foreach endpoint $endpoints {
  puts $file $endpoint
}
close $file
foreach kind [lsort [dict keys $spare_count]] {
  set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts [format "metal_map: %-6s %3d used, %3d left of %3d" $kind $used $left [dict get $spare_count $kind]]
}

# Check that no cell changed its master or place, and that every new pin is connected
check_spare_cells $::env(SPARE_RECORD)
foreach use $uses {
  set inst [$block findInst [lindex $use 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "metal_map: [$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}

# Prove the wired spares against the cones: write them as a module from each master's
# Liberty function, with the tie nets as constants, and let Yosys compare it with the
# module of flow/metal_remap.tcl
set signals [dict create]
dict for {reference name} $metal_inputs {
  lassign $reference kind inst_name term
  if {$kind eq "register" && [info exists register_node($inst_name)]} {
    set net [[[lindex $mapped $register_node($inst_name)] findITerm $term] getNet]
  } elseif {$kind eq "port"} {
    set net [[$block findBTerm $inst_name] getNet]
  } else {
    set net [[fixed_iterm $reference] getNet]
  }
  dict set signals [$net getName] $name
}
proc net_signal {net} {
  global signals
  if {$net eq "NULL"} {
    error "metal_map: a pin of a wired spare is left unconnected"
  }
  if {[regexp {^spare_\d+_(high|low)$} [$net getName] -> level]} {
    return [expr {$level eq "high" ? "1'b1" : "1'b0"}]
  }
  if {![dict exists $signals [$net getName]]} {
    dict set signals [$net getName] w_[dict size $signals]
  }
  dict get $signals [$net getName]
}
set assignments {}
foreach use $uses {
  set inst [$block findInst [lindex $use 0]]
  if {[spare_kind $inst] eq "flop"} {
    continue
  }
  set pin_names [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set pin_names [[$iterm getMTerm] getName] [net_signal [$iterm getNet]]
    }
  }
  set function [dict get [output_functions [[$inst getMaster] getName]] Y]
  lappend assignments "  assign [dict get $pin_names Y] = [expression $function $pin_names ~];"
}
set index 0
foreach end $metal_ends {
  switch [lindex $end 0] {
    register { set iterm [[lindex $mapped $register_node([lindex $end 1])] findITerm D] }
    port { set iterm [port_buffer [lindex $end 1]] }
    pin { set iterm [[$block findInst [lindex $end 1]] findITerm [lindex $end 2]] }
  }
  lappend assignments "  assign o_$index = [net_signal [$iterm getNet]];"
  incr index
}
set output_names [lmap index [lsearch -all $metal_ends *] {string cat o_ $index}]
set file [open $dir/mapped.v w]
puts $file "module mapped ([join [concat [dict values $metal_inputs] $output_names] {, }]);"
foreach name [dict values $metal_inputs] {
  puts $file "  input $name;"
}
foreach name $output_names {
  puts $file "  output $name;"
}
foreach name [dict values $signals] {
  if {[string match w_* $name]} {
    puts $file "  wire $name;"
  }
}
puts $file [join $assignments \n]
puts $file "endmodule"
close $file
set yosys [expr {[info exists ::env(YOSYS)] ? $::env(YOSYS) : "yosys"}]
set script [join [list \
  "read_verilog $dir/cone.v $dir/mapped.v" \
  "proc" \
  "miter -equiv -flatten -make_outputs cone mapped miter" \
  "hierarchy -top miter" \
  "sat -verify -prove trigger 0 -show-inputs miter"] "; "]
if {[catch {exec $yosys -q -l $dir/mapped_prove.log -p $script}]} {
  error "metal_map: the wired spares differ from the cones, see $dir/mapped_prove.log"
}
puts "metal_map: the wired spares compute the cones' ends, proved by Yosys on the database's connections"

# Route the touched nets again
file mkdir $build/reports
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/metal_congestion.rpt
set file [open $dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "metal_map: [dict size $touched] nets to route again, listed in $dir/touched.txt"

# Fix every other routed net, so that the detailed router cannot move it beside a new wire
puts "metal_map: [set_wires_type $block FIXED] routed nets fixed until the final database"
write_db $dir/placed.odb
