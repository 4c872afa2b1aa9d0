# Plain SDC of one mode and corner

set design rusizi_bpr
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set database $build/final/final.odb
set spef $build/views/${design}_$corner.spef
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_$mode.sdc"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$build/views/${design}_${mode}_$corner.sdc"}]
set_thread_count $::env(THREADS)
puts "plain_sdc: mode $mode, corner $corner ($tag), from $database"

# Read the Liberty of this corner, the routed block and its parasitics, then constrain
# as sign-off does
source scripts/view_session.tcl
read_view_design $platform $tag $::env(ASAP7_USE_VT) $design $database
read_spef $spef
constrain_view $constraints
puts [format "plain_sdc: worst setup %.4f ps, worst hold %.4f ps (committed SDC)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Arrival of a clock's rising edge at a pin, latest (max) or earliest (min), in ps.
# OpenSTA times a -reference_pin delay from exactly this arrival.
proc clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} continue
    if {$name ne $clock} continue
    if {$edge ne "^"} {
      error "[get_full_name $pin] rises from a falling edge of $clock, which the resolved delays do not cover"
    }
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  }
  $paths finish
  if {![llength $times]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# Read back what the timer holds
set raw [file tempfile raw_name]
close $raw
write_sdc -no_timestamp -digits 4 $raw_name
set text [read [set channel [open $raw_name]]]
close $channel
file delete $raw_name

# Join continued lines into one command each
set commands {}
set command ""
foreach line [split $text \n] {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  if {[string trim $command] ne ""} {
    lappend commands $command
  }
  set command ""
}

# Resolve each budget that counts from a reference register into a number
set references {}
set resolved {}
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^{}]+)\}\]((?: -\w+)*) -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])$}
foreach command $commands {
  if {![string match {*-reference_pin*} $command]} {
    lappend resolved $command
    continue
  }
  if {![regexp $delay_pattern $command -> name value clock flags reference ports]} {
    error "unexpected reference pin in: $command"
  }
  if {[lsearch -exact $flags -clock_fall] >= 0} {
    error "a falling-edge delay with a reference pin is not resolved: $command"
  }
  set sides [lmap side {min max} { if {"-$side" in $flags} { set side } else continue }]
  if {![llength $sides]} {
    set sides {min max}
  }
  set others [lmap flag $flags { if {$flag in {-min -max}} continue; set flag }]
  foreach side $sides {
    if {![dict exists $references $clock $reference $side]} {
      dict set references $clock $reference $side [clock_arrival [get_pins $reference] $clock $side]
    }
    set arrival [dict get $references $clock $reference $side]
    set number [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend resolved [format "%s %.4f -clock \[get_clocks {%s}\]%s -%s %s" \
      $name $number $clock [join [concat {""} $others]] $side $ports]
  }
}

# Merge object lists of one kind into one query
proc merge_lists {command} {
  set list_pattern {\[list ((?:\[get_\w+ \{[^{}]+\}\]\s*)+)\]}
  while {[regexp -indices $list_pattern $command whole inner]} {
    set items [regexp -all -inline {\[get_(\w+) \{([^{}]+)\}\]} [string range $command {*}$inner]]
    set kinds [lsort -unique [lmap {all kind name} $items { set kind }]]
    if {[llength $kinds] != 1} {
      error "mixed object list in: $command"
    }
    set names [lsort -dictionary -unique [lmap {all kind name} $items { set name }]]
    set command [string replace $command {*}$whole "\[get_$kinds {[join $names]}\]"]
  }
  return $command
}

# Group commands that differ only in their one port
set grouped {}
set order {}
foreach command $resolved {
  set command [merge_lists [regsub -all {\s+} [string trim $command] " "]]
  if {[regexp {^(.*) \[get_ports \{([^{} ]+)\}\]$} $command -> head port]} {
    if {![dict exists $grouped $head]} {
      lappend order [list group $head]
    }
    dict lappend grouped $head $port
  } else {
    lappend order [list single $command]
  }
}

# Wrap a long object list over continued lines
proc wrap {command} {
  set lines {}
  set line ""
  foreach word [split $command " "] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines "$line \\"
      set line "    $word"
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  join $lines \n
}

# Refuse any command that the plain file cannot carry as it stands, and any port delay
# that is not a number
set known {
  create_clock create_generated_clock current_design group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
  set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
  set_sense set_timing_derate
}
proc check_command {command known} {
  set name [lindex [split $command] 0]
  if {$name ni $known} {
    error "cannot write: $command"
  }
  if {[string match {*-reference_pin*} $command]} {
    error "unresolved reference pin in: $command"
  }
  if {$name in {set_input_delay set_output_delay} && ![string is double -strict [lindex [split $command] 1]]} {
    error "port delay without a number in: $command"
  }
}

# Write the header, then the constraints
set checksum [lindex [exec sha256sum $database] 0]
set lines [list \
  "# Rusizi-BPR constraints, mode $mode, corner $corner ($tag)" \
  "#" \
  "# Generated by scripts/plain_sdc.tcl (make views) from the database" \
  "# $database, sha256 $checksum," \
  "# with the parasitics ${design}_$corner.spef. Do not edit." \
  "#" \
  "# The port budgets of $constraints count from the registers' mean clock" \
  "# arrival on this layout at this corner, which the delays below hold as numbers, so the" \
  "# file fits this layout at this corner only. Times are in ps and capacitances in fF."]
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
  lappend lines [format "#   %s: mean arrival %.4f" $clock [mean_clock_arrival $clock]]
}
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set times [lmap side {min max} {
      if {![dict exists $sides $side]} continue
      format "%s %.4f" [dict get {min early max late} $side] [dict get $sides $side]
    }]
    lappend lines [format "#   %s: reference %s, %s" $clock $pin [join $times {, }]]
  }
}
lappend lines "" "set_units -time ps -capacitance fF"
foreach entry $order {
  lassign $entry kind body
  if {$kind eq "single"} {
    if {[string match "#*" $body]} {
      set label [string trim [string range $body 1 end]]
      if {[regexp {^#*$} $label] || [string match "Created by*" $label]} continue
      lappend lines "\n# [string toupper [string index $label 0]][string tolower [string range $label 1 end]]"
      continue
    }
    check_command $body $known
    lappend lines [wrap $body]
    if {[string match "current_design *" $body]} {
      lappend lines "set_operating_conditions -analysis_type on_chip_variation"
    }
  } else {
    set ports [lsort -dictionary -unique [dict get $grouped $body]]
    set body "$body \[get_ports {[join $ports]}\]"
    check_command $body $known
    lappend lines [wrap $body]
  }
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "plain_sdc: wrote $output"
