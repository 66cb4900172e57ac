# Lengths by layer of every signal net into a CSV file, from the router's
# report of the net's guides or of its routed wire.
proc write_net_lengths {source csv_file caller} {
  set flags [expr {$source eq "guide" ? {1 0} : {0 1}}]
  file delete -force $csv_file
  grt::create_wl_report_file $csv_file 1
  utl::redirectStringBegin
  set failed [catch {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      grt::report_net_wire_length $net {*}$flags 1 $csv_file
    }
  } message]
  utl::redirectStringEnd
  if {$failed} {
    error "$caller: $source lengths of every net: $message"
  }
}

# Vias of the routed wire by cut layer, and their resistance in ohm, each
# the cut resistance of the technology LEF divided by the via's cuts.
proc via_figures {db_net} {
  set wire [$db_net getWire]
  set counts [dict create]
  set resistance 0.0
  if {$wire eq "NULL"} {
    return [list $counts $resistance]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    set cuts 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut_layer $layer
        incr cuts
      }
    }
    if {!$cuts} {
      error "via [$via getName] of [$db_net getName] has no cut"
    }
    dict incr counts [$cut_layer getName]
    set resistance [expr {$resistance + [$cut_layer getResistance] / $cuts}]
  }
  return [list $counts $resistance]
}
