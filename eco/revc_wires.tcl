# WIRE TYPES
# Revision C's router keeps the unchanged nets' wires: each is written again
# with FIXED paths before the route and with its own paths after it
# (eco/revc.tcl), and must come back word for word.
# tests/cases/revc_wire_moved.tcl moves one wire to show the check failing.

# Decoded form of a net's wire: one item per opcode.
proc wire_ops {net} {
  set wire [$net getWire]
  set ops {}
  if {$wire eq "NULL"} {
    return $ops
  }
  # The decoder gives a patch's corners only through reference arguments,
  # so they come from the wire's raw words: opcode 14 and three operands.
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    switch $opcode {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend ops [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2]] }
      7 { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      }
      12 { break }
      default { error "net [$net getName]: wire opcode $opcode is not handled" }
    }
  }
  if {[llength $rects]} {
    error "net [$net getName]: [llength $rects] patches not decoded"
  }
  return $ops
}
proc raw_wire {net} {
  set wire [$net getWire]
  return [lmap index [lsearch -all [lrepeat [$wire length] 0] 0] {list [$wire getOpcode $index] [$wire getData $index]}]
}
# Writes a wire again from its decoded form, each path with the given type,
# or with its own type when the type is empty.
proc write_wire_ops {net ops type} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path { $encoder newPath [$tech findLayer [lindex $args 0]] [expr {$type eq "" ? [lindex $args 1] : $type}] }
      point { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      tech_via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
      rect { $encoder addRect {*}$args }
    }
  }
  $encoder end
}
proc ops_typed {ops type} {
  return [lmap op $ops {expr {[lindex $op 0] eq "path" ? [lreplace $op 2 2 $type] : $op}}]
}

# Every routed, non-supply wire but the named nets', written with FIXED
# paths: a dict net -> {decoded form, raw words}.
proc fix_wires {except} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $except} continue
    set ops [wire_ops $net]
    dict set saved [$net getName] [list $ops [raw_wire $net]]
    write_wire_ops $net $ops FIXED
  }
  return $saved
}
# The saved wires written back with their own paths; returns the nets whose
# wire is not as saved.
proc restore_wires {saved} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name entry} $saved {
    lassign $entry ops raw
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_ops $net] ne [ops_typed $ops FIXED]} {
      lappend moved $name
      continue
    }
    write_wire_ops $net $ops ""
    if {[raw_wire $net] ne $raw} {
      lappend moved $name
    }
  }
  return $moved
}
