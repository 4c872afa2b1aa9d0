# Floorplan

source flow/setup.tcl

# Read the netlist and swap in the scan flops
read_verilog $build/synth/1_synth.v
link_design $design
set_dont_use $dont_use_cells
source flow/scan_swap.tcl
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vt_flavours 0]]

# Sum the areas of the standard cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells and %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# Outline 1.3:1 with the long side vertical, for the target utilization of the core. The
# core sits 2.16 um inside the die, which leaves the edge rails room for their vias.
set utilization 0.56
set aspect 1.3
set margin 2.16

# Size the die for a core area, then snap the core height to 2.16 um, a multiple of the row
# and of the M4 pitch, so that every stacked macro's pins sit on M4 tracks, and fit the
# width to it
proc outline {area} {
  global aspect margin site_width
  set width [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2)
    - 4 * $aspect * (4 * $margin * $margin - $area))) / (2 * $aspect)}]
  set core_height [expr {2.16 * round(($aspect * $width - 2 * $margin) / 2.16)}]
  set core_width [expr {$site_width * round((($core_height + 2 * $margin) / $aspect - 2 * $margin) / $site_width)}]
  return [list $core_width $core_height]
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Leave 0.48 um (ten M4 tracks) between stacked macros. Abutted, the router's patch on a
# pin at the foot of one macro breaks M4 spacing to the obstruction of the macro below.
set stack_gap 0.48

# Place three stacks of four macros along the north edge, west to east: bank a, bank b,
# block buffers. Window stacks face their pins to the interpolation channel, the block
# buffers to the SATD channel. The width between the stacks is split 52:45 between the
# interpolation and SATD channels.
proc place_stacks {width height} {
  global macros macro_width macro_height margin site_width interp_channel bank_b_x stack_bottom stack_gap
  set block [ord::get_db_block]
  set stack_bottom [expr {$margin + $height - 4 * $macro_height - 3 * $stack_gap}]
  set channels [expr {$width - 3 * $macro_width}]
  set interp_channel [expr {$site_width * round($channels * 52.0 / 97.0 / $site_width)}]
  set bank_b_x [expr {$margin + $macro_width + $interp_channel}]
  set stacks [list \
    $margin MY {u_win_a_l0_left u_win_a_l0_right u_win_a_l1_left u_win_a_l1_right} \
    $bank_b_x R0 {u_win_b_l0_left u_win_b_l0_right u_win_b_l1_left u_win_b_l1_right} \
    [expr {$margin + $width - $macro_width}] R0 {u_orig u_pred_l1 u_pred_l0 u_target}]
  foreach {x orientation wrappers} $stacks {
    set y [expr {$margin + $height}]
    foreach wrapper $wrappers {
      set y [expr {$y - $macro_height}]
      if {$wrapper ne [lindex $wrappers 0]} {
        set y [expr {$y - $stack_gap}]
      }
      set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $wrapper.*]
      if {[llength $matches] != 1} {
        error "floorplan: expected one macro in $wrapper, found [llength $matches]"
      }
      [$block findInst [lindex $matches 0]] setPlacementStatus NONE
      place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
      [$block findInst [lindex $matches 0]] setPlacementStatus FIRM
    }
  }
}

# Cut the rows 3 um beside and 2 um below each macro, which is the keep-out, and tap every row
proc place_taps {} {
  global tap_master
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 3 -halo_width_y 2
}

# Size the core once without taps, then again with the taps that the first outline takes
set tap_area 0.0
foreach pass {trial final} {
  if {$pass eq "final"} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    tapcell_ripup
  }
  lassign [outline [expr {($cell_area + $tap_area + $macro_area) / $utilization}]] width height
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  place_stacks $width $height
  place_taps
}
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: taps %.0f um2, core %.2f x %.2f um" $tap_area $width $height]
puts [format "floorplan: interpolation channel %.2f um, SATD channel %.2f um, street %.2f um" \
  $interp_channel [expr {$width - 3 * $macro_width - $interp_channel}] [expr {$stack_bottom - $margin}]]

source flow/pins.tcl

# Report the utilization of the finished floorplan
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um, utilization %.1f%%" \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] \
  [expr {($height + 2 * $margin) / ($width + 2 * $margin)}] $width $height \
  [expr {100.0 * $placed_area / ($width * $height)}]]

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
