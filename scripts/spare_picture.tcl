# Spare island picture

# Draw the core, the macros and each spare cell of a database as ImageMagick commands,
# spare flops on ring_clk in blue and the rest in red, at 2 pixels a micron
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rusizi_bpr/final/final.odb"}]
set image $::env(IMAGE)
if {![file exists $odb]} {
  error "spare_picture: $odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale 2.0
set die [$block getDieArea]
set height [expr {[$die dy] * $scale / $dbu}]

proc box {rect} {
  global dbu scale height
  format "%.0f,%.0f %.0f,%.0f" [expr {[$rect xMin] * $scale / $dbu}] [expr {$height - [$rect yMax] * $scale / $dbu}] \
    [expr {[$rect xMax] * $scale / $dbu}] [expr {$height - [$rect yMin] * $scale / $dbu}]
}

set draw [list -fill gray80 -draw "rectangle [box [$block getCoreArea]]" -fill gray45]
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend draw -draw "rectangle [box [$inst getBBox]]"
  }
}
foreach colour {red blue} {
  lappend draw -fill $colour
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set ring [expr {$clock_pin ne "NULL" && [string match *ring_clk* [[$clock_pin getNet] getName]]}]
    if {$ring == ($colour eq "blue")} {
      lassign [$inst getLocation] x y
      set px [expr {$x * $scale / $dbu}]
      set py [expr {$height - $y * $scale / $dbu}]
      lappend draw -draw [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$px - 1}] [expr {$py - 1}] [expr {$px + 1}] [expr {$py + 1}]]
      incr spares
    }
  }
}
if {!$spares} {
  error "spare_picture: no spare cell in $odb"
}
exec convert -size [format "%.0fx%.0f" [expr {[$die dx] * $scale / $dbu}] $height] xc:white {*}$draw -colors 16 $image
puts "spare_picture: $spares spare cells drawn in $image"
