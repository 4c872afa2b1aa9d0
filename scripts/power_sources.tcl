# Supply feed points at the bumps

# The encoder die's bumps sit on a 50 um grid for each rail, the two rails offset by 25 um
# in both directions, on every second M9 strap of their net. Each bump is a 16 um pad, so
# its current enters the strap under it, modelled as points 2 um apart along the strap.
if {![info exists ::env(DATABASE)] || ![info exists ::env(OUTPUT)]} {
  error "power_sources: set DATABASE and OUTPUT"
}
set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file exists $database]} {
  error "power_sources: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch 50.0
set pad 16.0

# Collect the M9 straps of a net
proc straps {net_name} {
  global block dbu
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

set lines [list "# Supply feed points at the bumps, written by scripts/power_sources.tcl from the power grid" "\[power\]"]
foreach {net offset} {VDD 0.0 VSS 25.0} {
  set points {}
  set boxes [straps $net]
  if {[llength $boxes] == 0} {
    error "power_sources: $net has no M9 straps"
  }
  set bumps 0
  set columns [lsort -real -unique [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2.0}}]]
  set first [expr {$offset > 0 ? 1 : 0}]
  for {set y [expr {25.0 + $offset}]} {$y < $height - $pad / 2} {set y [expr {$y + $pitch}]} {
    foreach strap_x [lmap {even odd} [lrange $columns $first end] {set even}] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2.0 - $strap_x) > 0.001} {
          continue
        }
        for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2} {set along [expr {$along + 2.0}]} {
          if {$along >= $y0 && $along <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
          }
        }
      }
      incr bumps
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: no $net bump lands on an M9 strap"
  }
  puts "power_sources: $net, $bumps bumps, [llength $points] points"
  lappend lines "sources.$net = \[" {*}[lmap point $points {string cat "  " $point ","}] "\]"
}

set file [open $output w]
puts $file [join $lines "\n"]
close $file
