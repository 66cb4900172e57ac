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

# METAL BOXES
# A net's wire as metal boxes {layer xMin yMin xMax yMax}: each segment, and
# each via's metal boxes (cuts aside) placed at the via.
proc wire_boxes {net} {
  set wire [$net getWire]
  set boxes {}
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes {*}[via_boxes $via [$shape xMin] [$shape yMin]]
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# A via's metal boxes, cuts aside, for a via whose lower left corner is at
# x_min y_min.
proc via_boxes {via x_min y_min} {
  set via_box [$via getBBox]
  set x [expr {$x_min - [$via_box xMin]}]
  set y [expr {$y_min - [$via_box yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# A special net's metal boxes, straps and via stacks alike.
proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lappend boxes {*}[via_boxes $via [$sbox xMin] [$sbox yMin]]
    }
  }
  return $boxes
}

# Two boxes on one layer that overlap or touch are one piece of metal.
proc boxes_touch {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b other bx0 by0 bx1 by1
  return [expr {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# The nets of the block but the named ones, special nets included, with any
# metal box that touches one of the regions {layer xMin yMin xMax yMax}: a
# flat list of net name and that net's boxes. The regions are found through
# buckets 10 um square.
proc other_nets_touching {except regions} {
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach region $regions {
    lassign $region layer x0 y0 x1 y1
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
      for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
        dict lappend buckets "$layer $i $j" $region
      }
    }
  }
  set skip [dict create]
  foreach name $except {
    dict set skip $name 1
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip [$net getName]]} continue
    set boxes [expr {[$net isSpecial] ? [special_boxes $net] : [wire_boxes $net]}]
    set touches 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step && !$touches} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step && !$touches} {incr j} {
          if {![dict exists $buckets "$layer $i $j"]} continue
          foreach region [dict get $buckets "$layer $i $j"] {
            if {[boxes_touch $box $region]} {
              set touches 1
              break
            }
          }
        }
      }
      if {$touches} break
    }
    if {$touches} {
      lappend found [$net getName] $boxes
    }
  }
  return $found
}

# TOP LAYERS
# Revision C keeps revision B's TopMetal1 and TopVia1 shapes, so a net whose
# wire reaches TopMetal1 (a TopVia1 has metal there too) must keep its wire.
# tests/cases/revc_top_metal.tcl shows the check on a net that does.
proc wire_on_layer {net layer} {
  foreach box [wire_boxes $net] {
    if {[lindex $box 0] eq $layer} {
      return 1
    }
  }
  return 0
}

# SPARE CROSSINGS
# The unchanged, routed nets whose metal on Metal1 or Metal2 lies over one of
# the named instances. The router reaches a spare's Metal1 pins through Via1
# from Metal2, and metal there keeps it from them, so eco/revc.tcl routes
# such a net again with the changed nets. Metal3 and above are left: a long
# net that crosses a spare only there, routed again below Metal5, can break
# the cumulative antenna rule.
proc nets_over_cells {inst_names except} {
  set block [ord::get_db_block]
  set regions {}
  foreach name $inst_names {
    set box [[$block findInst $name] getBBox]
    foreach layer {Metal1 Metal2} {
      lappend regions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set names {}
  foreach {name boxes} [other_nets_touching $except $regions] {
    if {![[$block findNet $name] isSpecial]} {
      lappend names $name
    }
  }
  return $names
}

# SHORTS
# Each place where a named net's metal touches another net's metal on the
# same layer, wires and special wires alike: {net other_net layer x y}, x and
# y in database units at the middle of the overlap. Cell pins and
# obstructions are left to sign-off's DRC and LVS.
proc wire_shorts {names} {
  set block [ord::get_db_block]
  set own {}
  foreach name $names {
    foreach box [wire_boxes [$block findNet $name]] {
      lappend own [list $name $box]
    }
  }
  set shorts {}
  # Among the named nets
  foreach first $own {
    foreach second $own {
      lassign $first first_net first_box
      lassign $second second_net second_box
      if {[string compare $first_net $second_net] < 0 && [boxes_touch $first_box $second_box]} {
        lappend shorts [short_entry $first_net $second_net $first_box $second_box]
      }
    }
  }
  # Against every other net
  set regions [lmap entry $own {lindex $entry 1}]
  foreach {other boxes} [other_nets_touching $names $regions] {
    foreach entry $own {
      lassign $entry name own_box
      foreach box $boxes {
        if {[boxes_touch $own_box $box]} {
          lappend shorts [short_entry $name $other $own_box $box]
        }
      }
    }
  }
  return [lsort -unique $shorts]
}
proc short_entry {net other first second} {
  lassign $first layer ax0 ay0 ax1 ay1
  lassign $second - bx0 by0 bx1 by1
  set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}]
  set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]
  return [list $net $other $layer $x $y]
}
