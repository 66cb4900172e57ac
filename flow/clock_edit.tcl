# Clock tree edits of the ECO stage (flow/eco.tcl) on a routed database: a
# clock net over Liberty's fanout limit is split, and a gate whose port
# registers are clocked late loses the tree's delay buffer nearest it. The
# callers start and finish the edit (flow/edit.tcl).

# CLOCK FANOUT
# The tree builder can leave a clock net with more than eight loads, against
# Liberty's fanout limit: run 76's rclk root drove its 16 leaf buffers. The
# loads of such a net are split by position into groups of at most eight,
# each behind a copy of the driver at the group's centre, so that every load
# sits one level deeper and the branches stay level.
proc split_clock_fanouts {limit} {
  global block clock_splits
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "clock net [$net getName]: [llength $loads] loads on [$master getName], not split"
      continue
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName]: [llength $loads] loads need more than one new level"
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set placed [lsort -integer -index 1 [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set name ${::added_prefix}clock_split_$clock_splits
      incr clock_splits
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
    incr split
  }
  return $split
}

# PORT REGISTER CLOCKS
# Sign-off holds every register on a clk port path within 0.5 ns of the mean
# clk register arrival. Run 76's base clocked its feature registers up to
# 0.67 ns late at slow once routed, where placement's estimate had 0.38: the
# clock of their gate came through a delay buffer of the tree 300 um from its
# leaf; and one register of the scorer's skid (skid_valid) came 0.53 ns early.
# Each port register's arrival at slow, extracted, is held against the mean
# of all clk registers, with port_skew_limit of the 0.5 ns.
set port_skew_limit 0.4
proc finite_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6 ? "" : $arrival}]
}
# The clock gate above a register's clock pin (an odb pin), or "" for the
# ungated tree.
proc gate_above {iterm} {
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}
# The flops that the named ports reach through logic (inputs) or that reach
# them (outputs), as a dict of instance names.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_sdfrbpq* $master]} {
            dict set registers [$inst getName] 1
            continue
          }
          if {$master eq "sg13g2_antennanp" || [[$inst getMaster] isBlock]} continue
          foreach other [$inst getITerms] {
            if {[$other getSigType] ne "SIGNAL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $registers
}
# The mean arrival of all clk registers at slow, and each port register as
# {name gate offset}: its clock gate ("" for the ungated tree) and its
# arrival after that mean, in ns.
proc port_register_clocks {} {
  set registers [port_registers {feat_valid feat_data* feat_last feat_mode cand_ready feat_ready cand_valid cand_data*}]
  set sum 0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set arrival [finite_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clk register with a clock arrival"
  }
  set mean [expr {$sum / $count}]
  set result {}
  foreach name [dict keys $registers] {
    foreach pin [get_pins -quiet -of_objects [sta::find_instance $name] -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      set arrival [finite_arrival $pin]
      if {$arrival eq ""} continue
      set gate [gate_above [sta::sta_to_db_pin $pin]]
      lappend result [list $name [expr {$gate eq "" ? "" : [$gate getName]}] [expr {$arrival - $mean}]]
    }
  }
  return $result
}
# Per gate: its port registers' count and their earliest and latest offsets.
proc report_port_clocks {registers} {
  set groups [dict create]
  foreach register $registers {
    lassign $register name gate offset
    dict lappend groups $gate $offset
  }
  dict for {gate offsets} $groups {
    set sorted [lsort -real $offsets]
    puts [format "port registers behind %s: %d, %+.3f to %+.3f ns from the clk register mean at slow" \
            [expr {$gate eq "" ? "the ungated tree" : $gate}] [llength $offsets] [lindex $sorted 0] [lindex $sorted end]]
  }
}
# The gates with a port register over the limit late, and the registers over
# it early.
proc late_port_gates {registers} {
  global port_skew_limit
  set gates [dict create]
  foreach register $registers {
    lassign $register name gate offset
    if {$offset > $port_skew_limit && $gate ne ""} {
      dict set gates $gate 1
    }
  }
  return [dict keys $gates]
}
proc early_port_registers {registers} {
  global port_skew_limit
  return [lmap register $registers {expr {[lindex $register 2] < -$port_skew_limit ? $register : [continue]}}]
}
# An early register gets a delay cell in front of its clock pin: a
# sg13g2_dlygate4sd1_1 when it is more than 0.15 ns past the limit, a
# sg13g2_buf_2 otherwise. The next pass measures again.
proc delay_early_registers {registers} {
  global block clock_delays
  foreach register $registers {
    lassign $register name gate offset
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set master [expr {-$offset - $::port_skew_limit > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set cell ${::added_prefix}clock_delay_$clock_delays
    incr clock_delays
    split_pin $clock_pin [[ord::get_db] findMaster $master] $cell
    [$clock_pin getNet] setSigType CLOCK
    puts [format "  %s %+.3f ns: %s %s in front of its clock pin" $name $offset $master $cell]
  }
  return [llength $registers]
}
# The delay buffer of the tree nearest a late group's gate is taken out, and
# the gate's clock pin joins that buffer's input net. One buffer per gate and
# pass; the next pass measures again.
proc advance_late_port_gates {gates} {
  global block
  set advanced 0
  foreach gate $gates {
    set iterm [[$block findInst $gate] findITerm CLK]
    set found ""
    while {$found eq ""} {
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
        set found $driver
      } else {
        set iterm [$driver findITerm A]
      }
    }
    if {$found eq ""} {
      puts "  no delay buffer of the tree above $gate"
      continue
    }
    set output_net [[$found findITerm X] getNet]
    set input_net [[$found findITerm A] getNet]
    set loads {}
    foreach other [$output_net getITerms] {
      if {[$other getInst] ne $found} {
        lappend loads $other
      }
    }
    puts "  [$found getName] taken out: [llength $loads] loads of [$output_net getName] onto [$input_net getName]"
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $found
    odb::dbNet_destroy $output_net
    reroute_nets [list [$input_net getName]]
    incr advanced
  }
  return $advanced
}
