# Port registers by interface

# Ports of each interface, by name
set port_interfaces {
  fill {fill_*}
  job_result {job_* result_* pixel_phase}
  ring {ring_in_* ring_out_*}
  scan {scan_in* scan_out*}
}

# Find the registers that an interface's ports reach through buffers and logic: the first
# register behind each input and the last one ahead of each output
proc port_registers {interface} {
  global port_interfaces
  set block [ord::get_db_block]
  set found [dict create]
  foreach pattern [dict get $port_interfaces $interface] {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      set nets [list [$bterm getNet]]
      set seen [dict create]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} {
              continue
            }
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  dict values $found
}
