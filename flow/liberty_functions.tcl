# Liberty functions of cells

# Parse a Liberty function into a fully bracketed expression, with the operators of
# Verilog or, when not is "!", of Tcl's expr. Liberty binds ^ tighter than * and +, which
# neither language does, so every operation is bracketed.
proc function_tokens {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $text]
  if {[join $tokens ""] ne [string map {" " ""} $text]} {
    error "liberty_functions: cannot read the function $text"
  }
  return $tokens
}

proc parse_or {} {
  set left [parse_and]
  while {[lindex $::tokens 0] in {+ |}} {
    set ::tokens [lrange $::tokens 1 end]
    set left "($left | [parse_and])"
  }
  return $left
}

proc parse_and {} {
  set left [parse_xor]
  while {[lindex $::tokens 0] in {* &}} {
    set ::tokens [lrange $::tokens 1 end]
    set left "($left & [parse_xor])"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_unary]
  while {[lindex $::tokens 0] eq "^"} {
    set ::tokens [lrange $::tokens 1 end]
    set left "($left ^ [parse_unary])"
  }
  return $left
}

proc parse_unary {} {
  if {[lindex $::tokens 0] eq "!"} {
    set ::tokens [lrange $::tokens 1 end]
    return "($::not[parse_unary])"
  }
  set token [lindex $::tokens 0]
  set ::tokens [lrange $::tokens 1 end]
  if {$token eq "("} {
    set value [parse_or]
    if {[lindex $::tokens 0] ne ")"} {
      error "liberty_functions: unbalanced function"
    }
    set ::tokens [lrange $::tokens 1 end]
  } elseif {$token in {0 1}} {
    set value [expr {$::not eq "!" ? $token : "1'b$token"}]
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set value [dict get $::pin_names $token]
  } else {
    error "liberty_functions: unexpected $token in a function"
  }
  while {[lindex $::tokens 0] eq "'"} {
    set ::tokens [lrange $::tokens 1 end]
    set value "($::not$value)"
  }
  return $value
}

proc expression {function pin_names not} {
  set ::tokens [function_tokens $function]
  set ::pin_names $pin_names
  set ::not $not
  set value [parse_or]
  if {[llength $::tokens]} {
    error "liberty_functions: trailing [join $::tokens] in $function"
  }
  return $value
}

# Give a cell's output functions, by pin
proc output_functions {master} {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  if {$lib_cell eq ""} {
    error "liberty_functions: no Liberty cell $master"
  }
  set functions [dict create]
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] eq "output"} {
      set function [[$lib_cell find_liberty_port [get_name $pin]] function]
      if {$function eq ""} {
        error "liberty_functions: $master/[get_name $pin] has no function"
      }
      dict set functions [get_name $pin] $function
    }
  }
  return $functions
}

# Tabulate a function over the pins given, with other pins tied as named in ties
proc truth_table {function pins {ties {}}} {
  set names $ties
  foreach pin $pins {
    if {![dict exists $names $pin]} {
      dict set names $pin "\$value($pin)"
    }
  }
  set test [expression $function $names "!"]
  set table {}
  for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
    set index 0
    foreach pin $pins {
      set value($pin) [expr {($row >> $index) & 1}]
      incr index
    }
    lappend table [expr $test]
  }
  return $table
}
