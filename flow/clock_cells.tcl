# Clock tree cells

# The tree is found from the clock ports through buffers, inverters and clock gates. Its
# cells are recorded by name and master when the tree stage ends; the leaves (registers
# and SRAMs) by name only, since setup repair may size a register.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {core_clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        dict set cells [$inst getName] $master
        continue
      }
      set output ""
      if {[string match ICG* $master] && $pin eq "CLK"} {
        set output GCLK
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output Y
      }
      if {$output eq ""} {
        dict set cells [$inst getName] leaf
        continue
      }
      dict set cells [$inst getName] $master
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $cells
}

# The clock nets, for the repairs to leave alone
proc clock_tree_nets {} {
  set nets {}
  foreach {name master} [clock_tree_cells] {
    if {$master eq "leaf"} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lsort -unique $nets
}

# Write the tree's cells when the tree stage ends
proc write_clock_tree_cells {file} {
  set cells [clock_tree_cells]
  set channel [open $file w]
  foreach name [lsort [dict keys $cells]] {
    puts $channel [list $name [dict get $cells $name]]
  }
  close $channel
  puts "clock_cells: [dict size $cells] cells on the clock tree written to $file"
}

# Hold every clock net and tree cell out of the repairs, or let them go again
proc hold_clock_tree {hold} {
  set block [ord::get_db_block]
  set cells 0
  foreach {name master} [clock_tree_cells] {
    if {$master ne "leaf"} {
      [$block findInst $name] setDoNotTouch $hold
      incr cells
    }
  }
  set nets [clock_tree_nets]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  puts "clock_cells: [expr {$hold ? {held} : {released}}] $cells tree cells and [llength $nets] clock nets"
}

# Fail where a cell joined or left the clock tree, or a tree cell changed its master,
# since the tree stage
proc check_clock_tree_cells {file} {
  if {![file exists $file]} {
    error "clock_cells: no record of the tree's cells, $file"
  }
  set recorded [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      close $channel
      error "clock_cells: unreadable line in $file: $line"
    }
    dict set recorded {*}$line
  }
  close $channel
  set present [clock_tree_cells]
  set faults {}
  dict for {name master} $present {
    if {![dict exists $recorded $name]} {
      lappend faults "$name ($master) was not placed by the tree stage"
    } elseif {$master ne "leaf" && [dict get $recorded $name] ne $master} {
      lappend faults "$name changed from [dict get $recorded $name] to $master"
    }
  }
  dict for {name master} $recorded {
    if {![dict exists $present $name]} {
      lappend faults "$name ($master) left the clock tree"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "clock_cells: $fault"
  }
  if {[llength $faults]} {
    error "clock_cells: [llength $faults] changes to the clock tree since the tree stage"
  }
  puts "clock_cells: the clock tree holds the [dict size $recorded] cells of the tree stage"
}
