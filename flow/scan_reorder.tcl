# Scan chain reorder by clock leaf

# Reorder each chain after the tree is built, so that neighbours in a chain share a leaf
# buffer and shift paths need few hold buffers. Leaves keep the order in which the placement
# stitch first reaches them, and flops keep that order within a leaf, so every chain still
# follows its strip of the core and the winner registers stay in location order.
# A chain's first and last flops are port registers in the functional mode (scan_in and
# scan_out carry port budgets), so they come from leaves near the port registers' mean
# clock arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/port_registers.tcl

# Measure the clock arrival at every scan flop on estimated wires, before any restitch
# leaves the estimate stale
estimate_parasitics -placement
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
proc leaf_arrival {flops} {
  global arrivals
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [dict get $arrivals [$flop getName]]}]
  }
  expr {$sum / [llength $flops]}
}
set port_arrival [dict create \
  core [leaf_arrival [concat [port_registers fill] [port_registers job_result]]] \
  ring [leaf_arrival [port_registers ring]]]
puts [format "scan_reorder: port registers' mean clock arrival %.1f ps on core_clk, %.1f ps on ring_clk" \
  [dict get $port_arrival core] [dict get $port_arrival ring]]

# Find the scan input reached from a net, through buffers only
proc next_scan_input {net visited_var} {
  upvar $visited_var visited
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master]} {
        lappend visited $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Tell whether a clock gate drives a leaf, through buffers
proc behind_gate {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Pick a chain end among leaves: of those whose arrival lies within 8 ps of the port
# registers' mean, ungated leaves first, the one nearest the chain's scan pin, else the
# nearest in arrival. Gated branches moved by up to 45 ps between the tree and the routed
# block. An end far from its pin adds a long wire to the port's budget.
proc pick_end {names offsets gated distances} {
  foreach allow_gated {0 1} {
    set best ""
    foreach name $names offset $offsets gate $gated distance $distances {
      if {$offset <= 8.0 && (!$gate || $allow_gated) && ($best eq "" || $distance < $best_distance)} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  lindex $names [lsearch -exact -real $offsets [tcl::mathfunc::min {*}$offsets]]
}

proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc leaf_distance {flops point} {
  tcl::mathfunc::min {*}[lmap flop $flops {distance_to $flop $point}]
}

# Order a chain's flops by leaf, with its head leaf near the scan input pin and its tail
# leaf near the scan output pin, and the flop nearest each pin at the chain's end
proc leaf_order {flops target label in_point out_point} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set names [dict keys $leaves]
  if {[llength $names] == 1} {
    return $flops
  }
  set offsets [dict create]
  set gated [dict create]
  foreach name $names {
    set flops_on_leaf [dict get $leaves $name]
    dict set offsets $name [expr {abs([leaf_arrival $flops_on_leaf] - $target)}]
    dict set gated $name [behind_gate [[[lindex $flops_on_leaf 0] findITerm CLK] getNet]]
  }

  # Take the tail near the scan output, then the head near the scan input
  set tail [pick_end $names [lmap name $names {dict get $offsets $name}] [lmap name $names {dict get $gated $name}] \
    [lmap name $names {leaf_distance [dict get $leaves $name] $out_point}]]
  set rest [lsearch -all -inline -not -exact $names $tail]
  set head [pick_end $rest [lmap name $rest {dict get $offsets $name}] [lmap name $rest {dict get $gated $name}] \
    [lmap name $rest {leaf_distance [dict get $leaves $name] $in_point}]]
  set middle [lsearch -all -inline -not -exact $rest $head]
  puts [format "scan_reorder: %s head leaf %s at %.1f ps%s, tail leaf %s at %.1f ps%s from the port mean" \
    $label $head [dict get $offsets $head] [expr {[dict get $gated $head] ? " (gated)" : ""}] \
    $tail [dict get $offsets $tail] [expr {[dict get $gated $tail] ? " (gated)" : ""}]]
  set head_flops [lsort -command [list by_distance $in_point] [dict get $leaves $head]]
  set tail_flops [lreverse [lsort -command [list by_distance $out_point] [dict get $leaves $tail]]]
  concat $head_flops {*}[lmap name $middle {dict get $leaves $name}] $tail_flops
}

proc by_distance {point first second} {
  expr {[distance_to $first $point] < [distance_to $second $point] ? -1 : [distance_to $first $point] > [distance_to $second $point] ? 1 : 0}
}

proc pin_point {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set index 0} {$index < 9} {incr index} {
  set visited {}

  # Walk the chain as stitched
  set head [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet] visited]
  set head_net [$head getNet]
  set flops {}
  set scan_input $head
  while {$scan_input ne ""} {
    set flop [$scan_input getInst]
    lappend flops $flop
    set scan_input [next_scan_input [[$flop findITerm QN] getNet] visited]
  }

  # Find the scan output's port buffer
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [[$iterm getInst] findITerm A]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_reorder: scan_out\[$index\] has no port buffer"
  }

  # Keep a synchronizer's first stage off the chain's end
  set order [leaf_order $flops [dict get $port_arrival [expr {$index == 8 ? "ring" : "core"}]] "chain $index" \
    [pin_point "scan_in\[$index\]"] [pin_point "scan_out\[$index\]"]]
  if {[string match *_sync.stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Stitch in the new order
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $out_buffer disconnect
  $out_buffer connect $previous

  # Repeat the scan output's long wire to its port buffer, every 60 um, on an estimate
  # that knows the new stitch
  estimate_parasitics -placement
  lassign [[lindex $order end] getLocation] from_x from_y
  lassign [[$out_buffer getInst] getLocation] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set load [string cat [[$out_buffer getInst] getName] /A]
  set repeaters [expr {int($length / 60.0)}]
  for {set step $repeaters} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_[string map {VT ""} [lindex $vt_flavours 0]] \
      -load_pins [list $load] -buffer_name scan_out_repeater -net_name scan_out_repeated \
      -location [list [expr {($from_x + ($to_x - $from_x) * $fraction) / $dbu}] [expr {($from_y + ($to_y - $from_y) * $fraction) / $dbu}]]
    set load [driver_input $load]
  }

  # Remove buffers and scan nets left without loads
  set removed 0
  foreach inst [lreverse $visited] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Count the leaf changes along the chain
  set changes 0
  set last_leaf ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $last_leaf} {
      incr changes
      set last_leaf $leaf
    }
  }
  puts "scan_reorder: chain $index, [llength $order] flops on $changes leaves, $removed buffers removed, $repeaters repeaters to scan_out"
}
