# Supply feed points at the bumps

# The encoder die's bumps sit on a 50 um grid for each rail, in rows 50 um apart, with the
# two rails 25 um apart along a row. Each bump is a 16 um pad centred on an M9 strap of its
# net, so its current enters every strap of that net under the pad, modelled as points
# 2 um apart along each strap.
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
  set first [expr {[lindex $columns 0] + $offset}]
  for {set y 25.0} {$y < $height - $pad / 2} {set y [expr {$y + $pitch}]} {
    for {set x $first} {$x < $width - $pad / 2} {set x [expr {$x + $pitch}]} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2.0}]
        if {abs($strap_x - $x) > $pad / 2} {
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
