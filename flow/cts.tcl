# Clock tree

source flow/setup.tcl
read_db $build/place/placed.odb
set_dont_use $dont_use_cells
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
file mkdir $build/cts $build/reports

# Estimate clock wires on M6 and M7, where the router puts them
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lvt [string map {VT ""} [lindex $vt_flavours 0]]
set clock_buffer BUFx12f_ASAP7_75t_$lvt
set sram_driver BUFx8_ASAP7_75t_$lvt

# Clone the large clock gates next to their registers
source flow/gate_clones.tcl

# Take the SRAM clock pins off the register tree. Their branch is built after it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {[[$clock_pin getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName] is not clocked by core_clk"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}

# Build the register trees of both clocks
clock_tree_synthesis -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_$lvt BUFx8_ASAP7_75t_$lvt $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang the SRAMs back on the clock port
set core_clk [$block findNet core_clk]
foreach inst $srams {
  [$inst findITerm clk] connect $core_clk
}

# Give each SRAM clock pin a driver of its own beside the pin, fed from a buffer at the
# middle of its stack, a repeater at the stack's foot and a trunk buffer above the port.
# The tool appends numbers to the names given, so each level is found from its loads.
proc sram_pin {inst} {
  string cat [$inst getName] /clk
}

proc pin_centre {inst} {
  global dbu
  set box [[$inst findITerm clk] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_input {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  string cat [get_full_name [get_cells -of_objects $driver]] /A
}

proc net_of {pin} {
  get_full_name [get_nets -of_objects [get_pins $pin]]
}

proc net_loads {net} {
  lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {get_full_name $pin}
}


set stacks [dict create]
foreach inst $srams {
  dict lappend stacks [lindex [pin_centre $inst] 0] $inst
}
set feet {}
dict for {pin_x insts} $stacks {
  set ys [lmap inst $insts {lindex [pin_centre $inst] 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set middle [expr {($bottom + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set side [expr {[[lindex $insts 0] getOrient] eq "MY" ? 3.0 : -3.0}]
  set x [expr {$pin_x + $side}]
  set drivers {}
  foreach inst $insts {
    set name [string map {.u_ram "" . _} [$inst getName]]
    insert_buffer -buffer_cell $sram_driver -net core_clk -load_pins [sram_pin $inst] \
      -location [list $x [expr {[lindex [pin_centre $inst] 1] - 1.0}]] \
      -buffer_name sram_clk_driver_$name -net_name sram_clk_$name
    lappend drivers [driver_input [sram_pin $inst]]
  }
  insert_buffer -buffer_cell $clock_buffer -net core_clk -load_pins $drivers \
    -location [list $x $middle] -buffer_name sram_clk_stack_buffer -net_name sram_clk_stack
  set stack [driver_input [lindex $drivers 0]]
  insert_buffer -buffer_cell $clock_buffer -net core_clk -load_pins [list $stack] \
    -location [list $x [expr {$bottom - 50.0}]] -buffer_name sram_clk_foot_buffer -net_name sram_clk_foot
  lappend feet [driver_input $stack]
}

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $clock_buffer -net core_clk -load_pins $feet \
  -location [list $port_x 30.0] -buffer_name sram_clk_trunk_buffer -net_name sram_clk_trunk

# Drive the clock port into one buffer beside it, so that its slew stays within the limit
insert_buffer -buffer_cell $clock_buffer -net core_clk -load_pins [net_loads core_clk] \
  -location [list $port_x 2.0] -buffer_name core_clk_port_buffer -net_name core_clk_port
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $clock_buffer -net ring_clk -load_pins [net_loads ring_clk] \
  -location [list [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}] 2.0] \
  -buffer_name ring_clk_port_buffer -net_name ring_clk_port

# Repeat clock wires longer than 60 um. Then bring every tree net whose loads see more than
# 40 ps of slew at the slow corner on placement parasitics within it: upsize its driver
# first, which keeps the branch's depth, and split it into two halves with a buffer at
# each half's centre only where the largest buffer is not enough. The tree builder leaves
# some branch nets of the gated trees with 16 far-apart leaf buffers, and routing adds
# slew to the top nets, so the target keeps 20 ps below the limit.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc split_net {loads} {
  global block clock_buffer
  set points [lmap pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    list [get_full_name $pin] $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]]] / [llength $half] / [$block getDbUnitsPerMicron]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]]] / [llength $half] / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap point $half {lindex $point 0}] \
      -location [list $x $y] -buffer_name clock_split_buffer -net_name clock_split
  }
}

estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Give the wire repeaters of the builder's and the repair's passes the tree's own buffer.
# Both passes pick small buffers (BUFx3, BUFx4f), which add 25 to 30 ps each on a long
# branch, and branches hold different numbers of them: on release 1.1 the latest leaf sat
# behind two of them, 30 ps after the next latest.
source flow/clock_cells.tcl
source flow/spare_cells.tcl
set repeaters 0
set tree_repeaters {}
foreach {name master} [clock_tree_cells] {
  if {[regexp {^(wire|max_length)} $name] && [string match BUF* $master]} {
    lappend tree_repeaters $name
    if {$master ne $clock_buffer} {
      replace_cell [get_cells $name] $clock_buffer
      incr repeaters
    }
  }
}
puts "cts: gave $repeaters wire repeaters on the tree $clock_buffer"
set slew_target 40.0
set largest_buffer BUFx16f_ASAP7_75t_$lvt
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set upsized 0
  set split 0
  foreach driver [concat [get_cells {clkbuf_* delaybuf_* sram_clk_* core_clk_port* ring_clk_port* clock_split_buffer*}] [lmap name $tree_repeaters {get_cells $name}]] {
    if {![string match BUF* [get_property $driver ref_name]]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads] < 1 || [worst_slew $loads] <= $slew_target} {
      continue
    }
    if {[get_property $driver ref_name] ne $largest_buffer} {
      replace_cell $driver $largest_buffer
      incr upsized
    } elseif {[llength $loads] >= 2} {
      split_net $loads
      incr split
    }
  }
  puts "cts: pass $pass upsized $upsized and split $split tree nets over $slew_target ps"
  if {$upsized + $split == 0} {
    break
  }
}

# Legalize the new buffers and tie their supplies
detailed_placement
global_connect

# Mean clock arrival at the register and SRAM clock pins at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Delay each clock gate whose registers arrive more than 12 ps ahead of the ungated
# registers by one clock buffer at its clock input. The builder takes the 13 gates as
# sinks of the macro tree and balances their subtrees coarsely; the gates of the cost
# unit, beside the ports, came out 35 to 50 ps early on the routed tree.
proc registers_below {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match BUF* $master]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } elseif {[get_property $pin name] eq "CLK" && ![string match ICG* $master]} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

estimate_parasitics -placement
set ungated_mean [mean_arrival [registers_below [get_nets core_clk]]]
set gates [get_cells -hier -filter "ref_name =~ ICG*"]
foreach gate $gates {
  set name [get_full_name $gate]
  set early [expr {$ungated_mean - [mean_arrival [registers_below [get_nets -of_objects [get_pins $name/GCLK]]]]}]
  puts [format "cts: %s registers arrive %.1f ps ahead of the ungated registers" $name $early]
  if {$early > 12.0} {
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    insert_buffer -buffer_cell $clock_buffer -load_pins [list $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# Delay the register tree at its root by one clock buffer at a time while the gated
# registers arrive more than 12 ps after the ungated ones, at most three times. The
# builder's delay buffers on the register trunk match the gates' subtrees as it estimates
# them, and the tree held from repair keeps the gated registers later.
set gated_registers {}
foreach gate $gates {
  lappend gated_registers {*}[registers_below [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
set register_root [get_cells clkbuf_regs_0_*]
if {[llength $register_root] != 1} {
  error "cts: expected one root buffer of the register tree, found [llength $register_root]"
}
for {set root_delays 0} {$root_delays < 3} {incr root_delays} {
  set late [expr {[mean_arrival $gated_registers] - [mean_arrival [registers_below [get_nets core_clk]]]}]
  puts [format "cts: gated registers arrive %.1f ps after the ungated ones with %d root delays" $late $root_delays]
  if {$late <= 12.0} {
    break
  }
  lassign [[sta::sta_to_db_inst $register_root] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_full_name $register_root]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2.0 * ($root_delays + 1)}]] \
    -buffer_name register_tree_delay -net_name register_tree_delay
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
set register_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set sram_clock_pins [get_pins [lmap inst $srams {sram_pin $inst}]]

# Mean early clock arrival, which the fast corner sets
proc mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Bring the SRAM branch's lead over the registers into the plan's range, 50 ps at the
# fast corner to 200 ps at the slow one, aiming 10 ps inside the floor. A lead under the
# floor delays every register behind the port buffer, one clock buffer at a time; a lead
# over the ceiling delays the SRAM trunk.
set lead_floor 60.0
set lead_ceiling 185.0
set trunk_buffer [get_cells sram_clk_trunk_buffer*]
if {[llength $trunk_buffer] != 1} {
  error "cts: expected one SRAM trunk buffer, found [llength $trunk_buffer]"
}
set trunk_input [get_full_name $trunk_buffer]/A
set port_net [net_of $trunk_input]
for {set lead_delays 0} {$lead_delays < 6} {incr lead_delays} {
  set fast_lead [expr {[mean_early_arrival $register_pins] - [mean_early_arrival $sram_clock_pins]}]
  set slow_lead [expr {[mean_arrival $register_pins] - [mean_arrival $sram_clock_pins]}]
  puts [format "cts: SRAM branch leads the registers by %.1f ps (fast) and %.1f ps (slow) with %d delays" \
    $fast_lead $slow_lead $lead_delays]
  if {$fast_lead < $lead_floor && $slow_lead < $lead_ceiling - 20.0} {
    set loads [lsearch -all -inline -not -glob [net_loads $port_net] sram_clk_*]
    insert_buffer -buffer_cell $clock_buffer -net $port_net -load_pins $loads \
      -location [list $port_x [expr {4.0 + 2.0 * $lead_delays}]] \
      -buffer_name register_lead_delay -net_name register_lead_delay
  } elseif {$slow_lead > $lead_ceiling} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$lvt -net [net_of $trunk_input] -load_pins [list $trunk_input] \
      -location [list $port_x [expr {30.0 - 2.0 * ($lead_delays + 1)}]] \
      -buffer_name sram_clk_delay_buffer -net_name sram_clk_delay
  } else {
    break
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# Reorder the scan chains on the finished tree
source flow/scan_reorder.tcl
detailed_placement
global_connect
write_db $build/cts/tree.odb

# Record the tree's cells for the later stages, whose repairs leave the tree alone
source flow/clock_cells.tcl
write_clock_tree_cells $build/cts/clock_cells.txt

# Time with the built tree: source the constraints again so that port budgets follow it
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
keep_compare_margin
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build/reports/cts_skew.rpt
report_clock_skew -hold -corner fast >> $build/reports/cts_skew.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair setup at the slow corner and hold at the fast one, then legalize
hold_clock_tree 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
hold_clock_tree 0
detailed_placement
global_connect
check_placement -verbose
check_clock_tree_cells $build/cts/clock_cells.txt
check_spare_cells $build/place/spare_cells.txt
estimate_parasitics -placement
write_db $build/cts/cts.odb

# Report the repaired timing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/cts_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
