# Check items and report lines

set failures 0

proc check {item ok detail} {
  global failures
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  say "$verdict $item: $detail"
  if {!$ok} {
    incr failures
  }
}

# Print a line, and keep it in the report once one is open
proc say {line} {
  global report
  puts $line
  if {[info exists report]} {
    puts $report $line
  }
}

proc finish {label} {
  global failures report
  if {$failures} {
    say "$label: $failures item(s) failed"
  } else {
    say "$label: all items passed"
  }
  if {[info exists report]} {
    close $report
  }
  exit [expr {$failures ? 1 : 0}]
}
