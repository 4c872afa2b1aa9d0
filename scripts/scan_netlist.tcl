# Scan netlist and chain order

source flow/setup.tcl
set scan_build $::env(SCAN_BUILD)
read_db $::env(ODB)
set block [ord::get_db_block]

# Write the netlist without supply pins
write_verilog $scan_build/netlist.v
puts "scan_netlist: wrote $scan_build/netlist.v"

# Name the nets that bear a port's name without being on it, which the written netlist joins to the port
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set drivers [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    puts "scan_netlist: net [$net getName] ($drivers) is not on port [$port getName] but is written as it"
  }
}

# Follow a net through buffers and inverters to every scan input or scan output it reaches.
# Each result is {kind object inversions}, kind being si or port.
proc scan_loads {net inversions} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found [list port $port $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list si $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set step [expr {$kind eq "INV" ? 1 : 0}]
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# Walk each chain from its scan input to its scan output
set summary [open $scan_build/chains.txt w]
set order [open $scan_build/chain_order.txt w]
for {set index 0} {$index < 9} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set flops 0
  set inverters 0
  set end ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      error "scan_netlist: chain $index forks or ends after $flops flops at net [$net getName] ($names)"
    }
    lassign [lindex $loads 0] kind object step
    incr inverters $step
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $visited [$object getName]]} {
      error "scan_netlist: chain $index loops back to [$object getName]"
    }
    dict set visited [$object getName] 1
    incr flops
    puts $order "$index $flops [$object getName]"
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    error "scan_netlist: chain $index ends on '$end' after $flops flops"
  }
  set parity [expr {($flops + $inverters) % 2}]
  puts $summary "$index $flops $parity"
  puts "scan_netlist: chain $index has $flops flops and $inverters inverters on its wires, parity $parity"
}
close $summary
close $order
