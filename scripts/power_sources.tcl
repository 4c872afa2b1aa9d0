# Supply feed points at the bumps

# The encoder die's bumps sit on a 50 um grid for each rail, in rows 50 um apart from
# y = 25 um. Along a row the VDD bumps start at x = 9.16 um and the VSS bumps at 32.16 um
# from the block's origin. Each bump is a 16 um pad on an M9 strap of its net, so its current
# enters every strap of that net under the pad, modelled as points 2 um apart along each strap.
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
set first_row 25.0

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
foreach {net first} {VDD 9.16 VSS 32.16} {
  set points {}
  set boxes [straps $net]
  if {[llength $boxes] == 0} {
    error "power_sources: $net has no M9 straps"
  }
  set bumps 0
  for {set y $first_row} {$y < $height - $pad / 2} {set y [expr {$y + $pitch}]} {
    for {set x $first} {$x < $width - $pad / 2} {set x [expr {$x + $pitch}]} {
      set landed 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2.0}]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        if {abs($strap_x - $x) < 0.01} {
          set landed 1
        }
        for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2} {set along [expr {$along + 2.0}]} {
          if {$along >= $y0 && $along <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
          }
        }
      }
      if {!$landed} {
        error [format "power_sources: the %s bump at (%.2f, %.2f) is not centred on an M9 strap of its net" $net $x $y]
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
