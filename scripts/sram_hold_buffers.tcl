# Hold buffers at the SRAM inputs

# Walk back from each SRAM data, address and control input through buffers and delay
# cells to the first other driver, and count the hold buffers (hold*) on the way
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
if {![file exists $odb]} {
  puts "sram_hold_buffers: FAIL, no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

set inputs 0
set buffered 0
set buffers 0
set most 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    incr inputs
    set count 0
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match hold* [$driver getName]]} {
        incr count
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$count} {
      incr buffered
      incr buffers $count
      set most [expr {max($most, $count)}]
    }
  }
}
if {!$inputs} {
  puts "sram_hold_buffers: FAIL, no SRAM input in $odb"
  exit 1
}
puts "sram_hold_buffers: $inputs SRAM inputs, $buffered behind hold buffers, $buffers hold buffers, at most $most on one input"
