# Cell mix and outline check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rusizi_bpr"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? double($::env(SLVT_LIMIT_PCT)) : 32.0}]
set report_file $build/reports/cells.rpt
source [file join [file dirname [info script]] check_items.tcl]

proc figure {name value} {
  say "FIGURE $name $value"
}

# Open the database
check input/database [file exists $odb] $odb
if {$failures} {
  finish check_cells
}
set db [odb::dbDatabase_create]
odb::read_db $db $odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $report_file]
set report [open $report_file w]
say "Cells and outline of $odb"

# Count standard cells by threshold voltage. Fill, decap and tap cells are left out of
# the count, and fill and decap out of the area too: ASAP7 gives its decaps the fill class.
set counts [dict create L 0 R 0 SL 0 other 0]
set cell_area 0.0
set spare_area 0.0
set spare_kinds [dict create]
set spare_islands [dict create]
set macro_area 0.0
set macros 0
set left_out [dict create fill 0 decap 0 tap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DECAP* $name]} {
    dict incr left_out decap
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr left_out fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr left_out tap
    continue
  }
  if {[regexp {^spare_(\d+)_([a-z]+)} [$inst getName] -> island kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr spare_kinds $kind
    dict set spare_islands $island 1
  }
  if {[regexp {_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

# Check the SLVT share of the standard cells
say ""
say [format "  %-28s %8s %8s" "Standard cells" Count Share]
foreach {flavour label} {L LVT R RVT SL SLVT other "other (no VT suffix)"} {
  set count [dict get $counts $flavour]
  say [format "  %-28s %8d %7.1f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
say [format "  %-28s %8d" "Counted" $cells]
dict for {kind count} $left_out {
  say [format "  %-28s %8d" "Left out: $kind" $count]
}
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
check slvt [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%.1f%% of %d standard cells (fill, decap and tap cells left out), limit %.1f%%" $slvt_share $cells $slvt_limit]

# Count the spare cells, which the standard cells above include
set spares [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
say ""
say [format "  %-28s %8s" "Spare cells by kind" Count]
foreach kind [lsort [dict keys $spare_kinds]] {
  say [format "  %-28s %8d" $kind [dict get $spare_kinds $kind]]
}
say [format "  %-28s %8d in %d islands, %.1f um2" "Spares" $spares [dict size $spare_islands] $spare_area]
say [format "  %-28s %8d" "Standard cells without spares" [expr {$cells - $spares}]]
check spares [expr {$spares > 0}] [format "%d spare cells in %d islands, %.1f um2" $spares [dict size $spare_islands] $spare_area]

# Report the utilization: standard cells with taps, and macros, over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
say ""
say [format "  %-28s %12.1f um2" "Standard cells with taps" $cell_area]
say [format "  %-28s %12.1f um2" "Macros ($macros)" $macro_area]
say [format "  %-28s %12.1f um2" "Core" $core_area]
say [format "  %-28s %11.1f%%" "Utilization" $utilization]

# Check the outline: 1.3:1 within 1%, long side vertical
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$height / $width}]
say ""
check outline [expr {abs($ratio / 1.3 - 1.0) <= 0.01 && $height > $width}] \
  [format "die %.2f x %.2f um, height over width %.3f against 1.3" $width $height $ratio]

say ""
figure slvt_share_pct [format %.2f $slvt_share]
figure standard_cells $cells
figure spare_cells $spares
figure spare_islands [dict size $spare_islands]
figure spare_area_um2 [format %.1f $spare_area]
figure utilization_pct [format %.2f $utilization]
figure core_area_um2 [format %.1f $core_area]
figure die_width_um [format %.2f $width]
figure die_height_um [format %.2f $height]
figure outline_ratio [format %.4f $ratio]

finish check_cells
