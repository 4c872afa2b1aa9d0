# Timing of the hand-off views in OpenSTA

set design rusizi_bpr
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/${design}_${mode}_$corner.sdc"}]
set slacks $::env(SLACKS)

# With MODEL set, the timing model stands in for the netlist, inside the module
# rusizi_bpr_wrapper that the file WRAPPER holds
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]

# Write the slack of every endpoint, as sign-off lists them, the paths from each input and
# the slack at each port, in ps. A port's own slack is also defined where no path passes, so
# the paths tell which ports have one. They are enumerated up to a limit for each endpoint,
# and an endpoint that reaches the limit is written out so that the check can fail on it.
proc write_slacks {path} {
  set limit 20
  set channel [open $path w]
  foreach port [get_ports *] {
    puts $channel [join [list port [get_full_name $port] [sta::port_direction $port]] \t]
  }
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
      set pin [$end pin]
      set startpoint [get_full_name [get_property $end startpoint]]
      puts $channel [join [list endpoint $side [$end check_role] [$pin is_top_level_port] \
        [format %.6f [sta::time_sta_ui [$end slack]]] [get_full_name $pin] $startpoint] \t]
      if {[$pin is_top_level_port]} {
        puts $channel [join [list required $side [get_full_name $pin] \
          [format %.6f [sta::time_sta_ui [$end data_required_time]]]] \t]
      }
    }
    set counts {}
    foreach end [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 100000000 \
                   -endpoint_path_count $limit -unique_paths_to_endpoint] {
      set endpoint [get_full_name [$end pin]]
      dict incr counts $endpoint
      puts $channel [join [list from $side [get_full_name [get_property $end startpoint]] \
        [format %.6f [sta::time_sta_ui [$end slack]]] $endpoint] \t]
    }
    dict for {endpoint count} $counts {
      if {$count >= $limit} {
        puts $channel [join [list saturated $side $endpoint] \t]
      }
    }
  }

  # Slack at each port, over every path through it, and by edge
  foreach port [get_ports *] {
    foreach property {slack_max slack_min slack_max_rise slack_max_fall} {
      puts $channel [join [list pin $property [get_full_name $port] [get_property $port $property]] \t]
    }
  }
  close $channel
}

if {[catch {
  puts "view_timing: mode $mode, corner $corner ($tag), $sdc"
  source scripts/view_session.tcl

  # Read the Liberty of this corner and the netlist, or the model in its wrapper
  if {$model eq ""} {
    read_view_design $platform $tag $::env(ASAP7_USE_VT) $design $views/$design.v
  } else {
    read_view_liberty $platform $tag $::env(ASAP7_USE_VT)
    read_liberty $model
    read_verilog $::env(WRAPPER)
    link_design ${design}_wrapper
  }

  # Read the constraints, then the parasitics
  puts "view_timing: reading SDC and SPEF"
  constrain_view $sdc
  if {$model eq ""} {
    read_spef $views/${design}_$corner.spef
  }
  puts "view_timing: read SDC and SPEF"
  if {$model eq ""} {
    report_parasitic_annotation
  }

  # Report the worst slacks and the slacks at the ports, in ps
  set_cmd_units -time ps
  puts [format "view_timing: worst setup %.4f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "view_timing: worst hold %.4f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_slacks $slacks
  puts "view_timing: wrote $slacks"
  report_checks -path_delay max -format full_clock_expanded -digits 2
  report_checks -path_delay min -format full_clock_expanded -digits 2
} message]} {
  puts "view_timing: error: $message"
  exit 1
}
