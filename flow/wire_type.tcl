# Wire type of a routed net

# Encode a net's wire again with every path of the given type (FIXED or ROUTED). The detailed
# router leaves a net alone when its wire's first path is FIXED.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list path [$decoder getLayer] $rule]
      }
      1 {
        set junction [$decoder getJunctionValue]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list junction $junction [$decoder getLayer] $rule]
      }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend ops [list virtual [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # Read the patch's corners from the wire, since the decoder returns them only by reference
        set index [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      12 { break }
      default { error "set_wire_type: opcode $op in [$net getName] is not handled" }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $ops {
    set args [lrange $item 1 end]
    switch -- [lindex $item 0] {
      path {
        lassign $args layer rule
        if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      junction {
        lassign $args junction layer rule
        if {$rule eq ""} { $encoder newPath $junction $type } else { $encoder newPath $junction $type $rule }
      }
      short { $encoder newPathShort [lindex $args 0] [lindex $args 1] $type }
      virtual { $encoder newPathVirtualWire [lindex $args 0] [lindex $args 1] $type }
      point { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
  return 1
}

# Set the wire type of every routed signal and clock net, and return their count
proc set_wires_type {block type} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr count [set_wire_type $net $type]
    }
  }
  return $count
}
