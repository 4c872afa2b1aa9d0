# Pin placement by interface and edge

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set middle [expr {$site_width * round(($width / 2.0 + $margin) / $site_width)}]

# Clocks and resets in the middle of the south edge, core_clk exactly at the middle
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 1.0}] 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list [expr {$middle - 2.0}] 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name ring_rst_n -layer M5 -location [list [expr {$middle - 3.0}] 0] -pin_size {0.024 0.5} -force_to_die_boundary

# Fill port on the north edge, over the interpolation channel
set_io_pin_constraint -region top:[expr {$margin + $macro_width + 1.0}]-[expr {$bank_b_x - 1.0}] \
  -pin_names [port_names {fill_*}]

# Job and result ports on the west edge, along the street
set_io_pin_constraint -region left:[expr {$margin + 1.0}]-[expr {$stack_bottom - 1.0}] \
  -pin_names [port_names {pixel_phase job_* result_*}]

# Ring ports west of the clock, scan ports east of it
set_io_pin_constraint -region bottom:[expr {$middle - 40.0}]-[expr {$middle - 4.0}] \
  -pin_names [port_names {ring_in_* ring_out_*}]
set_io_pin_constraint -region bottom:[expr {$middle + 2.0}]-[expr {$middle + 30.0}] \
  -pin_names [port_names {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
