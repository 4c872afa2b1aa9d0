# Metal-only cell check

# Compare every instance of a metal-only revision, fill and spares included, with the
# ECO revision's final database: name, master, location and orientation must all match
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr_metal"}]
set start_build [expr {[info exists ::env(BASE)] ? $::env(BASE) : "build/rusizi_bpr_eco"}]
set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$start_build/final/final.odb"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set report_file $build/reports/metal_cells.rpt
source [file join [file dirname [info script]] check_items.tcl]
fconfigure stdout -buffering line

file mkdir [file dirname $report_file]
set report [open $report_file w]
say "Cells of $odb against $start_odb"

check input/databases [expr {[file exists $start_odb] && [file exists $odb]}] "$start_odb and $odb"
if {$failures} {
  finish check_metal_cells
}

# Note each instance's master, location and orientation
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

puts "check_metal_cells: reading $start_odb"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start [cells_of [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db
puts "check_metal_cells: reading $odb"
set db [odb::dbDatabase_create]
odb::read_db $db $odb
set cells [cells_of [[$db getChip] getBlock]]
set dbu [[[$db getChip] getBlock] getDbUnitsPerMicron]

proc place {location orientation} {
  global dbu
  format "%.3f %.3f %s" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $orientation
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $cells {
  if {![dict exists $start $name]} {
    lappend added "$name ([lindex $cell 0])"
    continue
  }
  lassign [dict get $start $name] master location orientation
  if {[lindex $cell 0] ne $master} {
    lappend resized "$name ($master to [lindex $cell 0])"
  }
  if {[lindex $cell 1] ne $location || [lindex $cell 2] ne $orientation} {
    lappend moved "$name ([place $location $orientation] to [place {*}[lrange $cell 1 2]])"
  }
}
dict for {name cell} $start {
  if {![dict exists $cells $name]} {
    lappend removed "$name ([lindex $cell 0])"
  }
}

say "[dict size $cells] instances in the revision, [dict size $start] in the ECO revision"
foreach {item list} [list added $added removed $removed resized $resized moved $moved] {
  check cells/$item [expr {[llength $list] == 0}] [string trimright "[llength $list] [join [lrange $list 0 9] {, }]"]
}
finish check_metal_cells
