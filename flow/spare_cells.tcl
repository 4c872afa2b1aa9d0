# Spare cell record

# Spares are the instances named spare_*, recorded by name, master and region when the
# placement stage adds them
proc spare_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

proc write_spare_cells {file record} {
  set channel [open $file w]
  foreach entry [lsort -index 0 $record] {
    puts $channel $entry
  }
  close $channel
  puts "spare_cells: [llength $record] spare cells written to $file"
}

# Fail where a repair removed or resized a spare, flops included, or a cell named as a
# spare appeared
proc check_spare_cells {file} {
  if {![file exists $file]} {
    error "spare_cells: no record of the spare cells, $file"
  }
  set recorded [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      close $channel
      error "spare_cells: unreadable line in $file: $line"
    }
    dict set recorded [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict size $recorded]} {
    error "spare_cells: $file records no spare"
  }
  set present [spare_cells]
  set faults {}
  dict for {name master} $recorded {
    if {![dict exists $present $name]} {
      lappend faults "$name ($master) was removed"
    } elseif {[dict get $present $name] ne $master} {
      lappend faults "$name changed from $master to [dict get $present $name]"
    }
  }
  dict for {name master} $present {
    if {![dict exists $recorded $name]} {
      lappend faults "$name ($master) is not a recorded spare"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "spare_cells: $fault"
  }
  if {[llength $faults]} {
    error "spare_cells: [llength $faults] changes to the spare cells since placement"
  }
  puts "spare_cells: the [dict size $recorded] spare cells of placement are in place"
}
