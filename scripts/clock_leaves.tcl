# Clock leaf arrivals

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $odb].spef"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/clock_leaves.rpt"}]
fconfigure stdout -buffering line

# Load the database with the built tree
source flow/setup.tcl
if {![file exists $odb]} {
  error "clock_leaves: no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
if {$spef eq "global_route"} {
  # Route globally as the global route stage does, and time on its estimate
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} elseif {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}

# Walk each register's clock path back to the port
proc tree_path {iterm} {
  global path_cache
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set key [$net getName]
    if {[info exists path_cache($key)]} {
      return [concat $path_cache($key) $path]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 $driver]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Name a tree cell by its kind
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern kind} {delaybuf_* delay clock_split_buffer* split clkbuf_* tree sram_clk_* sram core_clk_port* port ring_clk_port* port wire* repeater max_length* repeater clock_gate_delay* balance register_tree_delay* balance clock_fix_repeater* fix rebuffer* repair split* repair} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Name the floorplan region of a location
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set macro_x_min [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
set macro_y_min [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
set macro_x_max [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set die_box [$block getDieArea]
set die_x [expr {[$die_box xMax] / double($dbu)}]
proc region_of {x y} {
  global macro_x_min macro_y_min macro_x_max die_x
  if {$x < 20.0} {
    return ports
  }
  if {$y < $macro_y_min} {
    return south
  }
  if {$x >= $macro_x_min && $x <= $macro_x_max} {
    return channels
  }
  return east
}

# Collect the register leaves
set rows {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set path [tree_path $clock]
  set net [[$clock getNet] getName]
  set path_cache($net) $path
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set gate ungated
  if {[llength $path] && [string match ring_clk* [[lindex $path 0] getName]]} {
    set gate ring_clk
  }
  foreach cell $path {
    if {[cell_kind $cell] eq "gate"} {
      set gate [$cell getName]
    }
  }
  set kinds [dict create]
  foreach cell $path {
    dict incr kinds [cell_kind $cell]
  }
  set leaf [expr {[llength $path] ? [[lindex $path end] getName] : "port"}]
  lappend rows [list [$inst getName] $arrival $gate [region_of $x $y] [llength $path] $kinds $leaf $x $y]
}
puts "clock_leaves: [llength $rows] register clock pins"

# Summarize a list of arrivals
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  format "%6d %8.1f %8.1f %8.1f %8.1f" $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}
proc group_by {rows index} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $index] [lindex $row 1]
  }
  return $groups
}

set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "Register clock arrivals of $odb at the slow corner, in ps"
say [expr {$spef eq "global_route" ? "Global route estimate" : [file exists $spef] ? "Parasitics $spef" : "Placement estimate, clock wires on M5"}]
say ""
set core_rows [lmap row $rows {expr {[lindex $row 2] eq "ring_clk" ? [continue] : $row}}]
say [format "%-44s %s" "All core_clk registers" [spread [lmap row $core_rows {lindex $row 1}]]]
say [format "%-44s %s" "Ungated core_clk registers" [spread [lmap row $core_rows {expr {[lindex $row 2] eq "ungated" ? [lindex $row 1] : [continue]}}]]]
say [format "%-44s %6s %8s %8s %8s %8s" "Group" count min mean max spread]
say ""
say "By gate"
dict for {gate values} [group_by $rows 2] {
  say [format "%-44s %s" $gate [spread $values]]
}
say ""
say "By region"
dict for {region values} [group_by $core_rows 3] {
  say [format "%-44s %s" $region [spread $values]]
}
say ""
say "By gate and region"
set keyed [lmap row $rows {lreplace $row 2 2 "[lindex $row 2] [lindex $row 3]"}]
foreach {key values} [lsort -stride 2 [group_by $keyed 2]] {
  say [format "%-44s %s" $key [spread $values]]
}
say ""
say "By tree depth (cells from the port)"
foreach {depth values} [lsort -stride 2 -integer [group_by $core_rows 4]] {
  say [format "%-44s %s" $depth [spread $values]]
}
say ""
say "By cells on the path other than the builder's buffers"
set extra_rows [lmap row $core_rows {
  set kinds [lindex $row 5]
  set extra {}
  foreach kind {delay balance split repeater fix repair sram port other} {
    if {[dict exists $kinds $kind]} {
      lappend extra "$kind [dict get $kinds $kind]"
    }
  }
  lreplace $row 2 2 [expr {[llength $extra] ? [join $extra ", "] : "none"}]
}]
foreach {key values} [lsort -stride 2 [group_by $extra_rows 2]] {
  say [format "%-44s %s" $key [spread $values]]
}

# List the earliest and latest leaf nets of the ungated registers
say ""
say "Ungated leaf nets, earliest and latest by mean arrival"
set leaves [dict create]
foreach row $rows {
  if {[lindex $row 2] eq "ungated"} {
    dict lappend leaves [lindex $row 6] [lindex $row 1]
  }
}
set means {}
dict for {leaf values} $leaves {
  lappend means [list $leaf [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
}
set means [lsort -real -index 1 $means]
foreach entry [concat [lrange $means 0 9] [lrange $means end-9 end]] {
  lassign $entry leaf mean count
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  set path [tree_path [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]]
  say [format "%-40s %8.1f %4d loads at (%6.1f %6.1f) %s" $leaf $mean $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [join [lmap cell $path {cell_kind $cell}] " "]]
}
close $report
puts "clock_leaves: report in $report_file"
