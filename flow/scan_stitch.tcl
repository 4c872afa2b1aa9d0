# Scan chain stitching

# Stitch the scan flops by location into eight chains on core_clk and one on ring_clk.
# Flops are taken in a serpentine over bands of 20 rows, so each chain covers a strip of the
# core. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $source [list $row $key $inst]
}

# Give a pin's net, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Move an output port onto a net, and remove the cells that drove its old net and are left
# without loads. A dead buffer would keep the port's net name, so a written netlist would
# drive the port twice.
proc drive_port {port net} {
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [lindex [$old getITerms] 0]
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

set chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
dict for {domain indices} $chains {
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {lindex $entry 2}]
  set count [llength $indices]
  foreach index $indices {
    set first [expr {(($index - [lindex $indices 0]) * [llength $flops]) / $count}]
    set last [expr {(($index - [lindex $indices 0] + 1) * [llength $flops]) / $count - 1}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach flop [lrange $flops $first $last] {
      [$flop findITerm SI] connect $previous
      set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    drive_port [$block findBTerm "scan_out\[$index\]"] $previous
    puts "scan_stitch: chain $index on $domain, [expr {$last - $first + 1}] flops"
  }
}
