# Shared by the repair round, the ECO stage and revision B: corners,
# extraction, the incremental edit and the cells that the flow puts in by
# hand. Each caller sets edit_name, which names its reports and SPEF, and
# added_prefix, which keeps the names of its added cells apart.
source flow/routing.tcl

proc read_three_corners {} {
  global cell_dir sram_dir macro_masters
  # Sign-off checks hold at the typical corner too, so the round loads all three.
  define_corners slow typical fast
  foreach {corner cell_corner macro_corner} {
    slow    slow_1p08V_125C slow_1p08V_125C
    typical typ_1p20V_25C   typ_1p20V_25C
    fast    fast_1p32V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$macro_corner.lib
    }
  }
}

# PARASITICS
# Each corner reads its own SPEF of the saved database. A node that the reader
# cannot place leaves its net partly annotated, which would hide wire delay.
proc read_extracted {stage} {
  global build_dir
  save_stage $stage
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow typical fast} {
    utl::teeStringBegin
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $messages]
    if {$warnings} {
      error "$build_dir/${stage}_$corner.spef: $warnings warnings on reading back, the first: [lindex [split [string trim $messages] \n] 0]"
    }
  }
}

# ROUND RECORD
# sta::max_fanout_violation_count crashes on this design, so the violators are
# counted from the report.
proc count_markers {report} {
  if {![file exists $report]} {
    return "-"
  }
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}

# The timer counts antenna diodes as loads, and sign-off does not, so each
# fanout violator is counted again without them.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set lines [split [sta::redirect_string_end] "\n"]
  set count 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9]+)\s+([0-9]+)\s+(?:-?[0-9]+\s+)?\(VIOLATED\)\s*$} $line -> pin limit fanout]} {
      error "unparsed fanout line: $line"
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

proc record_pass {label} {
  global pass_records report_dir markers
  set record [list $label]
  foreach {scene side} {slow max slow min typical min fast min} {
    lappend record [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
  }
  lappend record [format %.3f [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    lappend record [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  lappend record [fanout_violations]
  lappend record [check_antennas -report_file $report_dir/${::edit_name}_antenna.rpt] $markers
  lappend pass_records $record
  puts "PASS $record"
  return $record
}

# INCREMENTAL EDITS
# The global router follows every change from the start of an edit, and at its
# end every net on a new, resized or moved cell loses its wires and gets new
# guides. Only new and resized cells move in legalization.
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PARTLY EXTRACTED NETS
# The extractor does not join a branch that the router starts in the middle of
# another segment, so such a net's network misses pins that its wires touch,
# and sign-off's parasitics check fails on it (tie_sg13g2_tielo_net_106 in
# run 38). Each such net is routed again.
proc partly_extracted_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set expected -1
  set drivers {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> expected]} {
      set section partial
    } elseif {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
      set section none
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend drivers $pin
    } elseif {$section eq "" && [string trim $line] ne ""} {
      error "unparsed parasitic annotation line: $line"
    }
  }
  if {$expected < 0} {
    set expected 0
  }
  if {[llength $drivers] != $expected} {
    error "parasitic annotation: $expected partly annotated drivers reported, [llength $drivers] read"
  }
  return [lmap pin $drivers {get_full_name [get_nets -of_objects [get_pins $pin]]}]
}

# A net whose cells do not change is taken by the incremental route only once
# one of its pins is connected again.
proc reroute_nets {names} {
  global block forced_reroutes
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route again"
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr forced_reroutes
  }
}

proc start_edit {} {
  global block start_instances forced_reroutes
  set forced_reroutes 0
  remove_fillers
  set start_instances [dict create]
  foreach inst [$block getInsts] {
    dict set start_instances [$inst getName] [instance_state $inst]
  }
  global_route -start_incremental
}

proc unchanged {inst} {
  global start_instances
  set name [$inst getName]
  return [expr {[dict exists $start_instances $name] && [dict get $start_instances $name] eq [instance_state $inst]}]
}

proc finish_edit {} {
  global block report_dir fill_cells markers forced_reroutes
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$changed cells added, resized or moved, wires removed from $rerouted nets and $forced_reroutes more"
  global_route -end_incremental -congestion_report_file $report_dir/${::edit_name}_congestion.rpt
  filler_placement $fill_cells
  global_connect
  if {$changed || $forced_reroutes} {
    detailed_route -output_drc $report_dir/${::edit_name}_drc.rpt -or_seed 1 -verbose 1
    set markers [count_markers $report_dir/${::edit_name}_drc.rpt]
  }
  return [expr {$changed + $forced_reroutes}]
}

# REPAIR SETTINGS
# The clock buffers and clock nets stay as built. The clock gates are left
# free, because repair_design stops (RSZ-3006) when it cannot buffer a gate's
# enable, and they have no other size to take. Scan is left free so that the
# shift paths get hold repair too.
proc collect_clock_network {} {
  global clock_network
  set block [ord::get_db_block]
  set clock_network {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_network $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
        lappend clock_network $driver
      }
    }
  }
}

proc free_for_repair {free} {
  global clock_network
  foreach object $clock_network {
    $object setDoNotTouch $free
  }
  if {$free} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  } else {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
}

# With sign-off's Liberty, this extraction and SDC order give every
# endpoint's slack within 2 ps of sign-off's at each corner. The kit's Liberty
# read here has pin capacitance ranges that sign-off's copy lacks, and its
# slack is lower at every endpoint, by 1 to 135 ps on hold and 0.2 to 0.4 ns
# on setup. No setup margin is needed, and 20 ps of hold margin covers the
# reroute of the nets that the repair changes.
set hold_margin 0.02
set slew_margin 10
set cap_margin 10

# ADDED CELLS
# insert_buffer crashes here in the detailed placer's set-up, so a cell is put
# in by hand beside the pin, between it and the rest of its net, and
# legalized with the other changes.
proc split_pin {pin master name} {
  global block
  set net [$pin getNet]
  set cell [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  $pin connect $pin_net
  if {[$pin isOutputSignal]} {
    [$cell findITerm A] connect $pin_net
    [$cell findITerm X] connect $net
  } else {
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $pin_net
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# repair_timing can leave a few hold endpoints (RSZ-0064). Each one that has
# setup slack to spare gets a delay cell in front of its pin.
#
# The block's output ports and its macros' inputs take a larger margin,
# boundary_hold_margin. Their hold is the least in the block at the fast
# corner and is not shared with a register of the block: run 71 signed off
# the base at +0.026 ns (scan_out[5], +0.016 in the flow) and the grade at
# +0.037 ns (a macro input of u_post_mem3), under release 1.3's +0.039. An
# output port gets its delay cell after the port's driver, where the driver
# drives the port alone, and a macro input in front of the pin.
set boundary_hold_margin 0.05
proc add_delay_cells {} {
  global hold_margin boundary_hold_margin delay_cells block
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  # The path ends are read before any other query: a slack_max query may
  # search again and leave them dangling.
  set ends [dict create]
  foreach scene {slow typical fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max [expr {max($hold_margin, $boundary_hold_margin)}]] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [expr {[$path_end slack] * 1e9}]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $pin $slack]
      }
    }
  }
  set pins {}
  dict for {name end} $ends {
    lassign $end pin slack
    if {[get_property $pin slack_max] < 1.0} continue
    if {[$pin is_top_level_port]} {
      if {$slack >= $boundary_hold_margin} continue
      set net [[$block findBTerm $name] getNet]
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength [$net getITerms]] == 1 && [llength $drivers] == 1 && [llength [$net getBTerms]] == 1} {
        dict set pins $name [lindex $drivers 0]
      } else {
        puts "hold at $name: [format %.3f $slack] ns, its net has other pins, no delay cell"
      }
      continue
    }
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {$slack < $boundary_hold_margin} {
        dict set pins $name $iterm
      }
    } elseif {[get_property $pin lib_pin_name] in {D SCD} && $slack < $hold_margin} {
      dict set pins $name $iterm
    }
  }
  dict for {name iterm} $pins {
    puts "hold delay cell at $name"
    split_pin $iterm $master ${::added_prefix}hold_delay_$delay_cells
    incr delay_cells
  }
}
set delay_cells 0

# repair_design sizes its buffering by a Steiner estimate and misses routed
# nets with heavy coupling (200 fF on a 390-um net into leaf slice 1). A
# driver still over a slew or capacitance limit gets a strong buffer beside it.
proc buffer_drivers {} {
  global driver_buffers
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set nets {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver isDoNotTouch] || [[$driver getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} continue
      split_pin $iterm $master ${::added_prefix}driver_buffer_$driver_buffers
      incr driver_buffers
      break
    }
  }
}
set driver_buffers 0

# A weak gate on a setup path that drives a long net is the stage that
# repair_timing leaves: on run 71's grade a sg13g2_nand3_1 in node slice 3's
# popcount drove 98 fF at 1.33 ns of slew and took 1.14 ns of the -0.094-ns
# path into its partial register. Each stage on the paths within
# setup_slow_slack of failing whose output slew is over setup_slow_slew gets a
# strong buffer beside its driver, which then drives the buffer's pin alone.
set setup_slow_slack 0.1
set setup_slow_slew 0.5
proc buffer_slow_stages {} {
  global driver_buffers setup_slow_slack setup_slow_slew block
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_slow_slack -fields {slew capacitance fanout} -digits 3
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^\s+\d+\s+[-\d.]+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+/\S+)\s+\((\S+)\)$} $line -> slew name cell]} continue
    if {$slew > $setup_slow_slew && $cell ni {sg13g2_buf_8 sg13g2_buf_16}} {
      dict set pins $name $slew
    }
  }
  dict for {name slew} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    puts "slow stage on a setup path: $name, [format %.3f $slew] ns of slew"
    split_pin $iterm $master ${::added_prefix}driver_buffer_$driver_buffers
    incr driver_buffers
  }
}
# PINS NEAR THEIR LIMITS
# repair_design sizes its buffers by Steiner estimates, and on routed nets it
# left pins at their limits: a buf_8 400 um from a macro's A_WEN (0.654 ns of
# slew against 0.595 at slow), a buf_1 driving 700 um into a flop (300.3 fF
# against 300). Each pin over a fraction of its slew or capacitance limit at
# any corner is listed with its check, limit and value.
proc near_limit_pins {fraction} {
  set pins [dict create]
  foreach scene {slow typical fast} {
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -scenes $scene -max_count 1000 -digits 4
      set read 0
      foreach line [split [sta::redirect_string_end] \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit value]} continue
        incr read
        if {$value > $fraction * $limit} {
          dict lappend pins $name [list $scene $check $limit $value]
        }
      }
      # The report always lists the worst pins, so an empty read means that
      # its format changed.
      if {!$read} {
        error "no pin read from report_check_types $check at $scene"
      }
    }
  }
  return $pins
}

# A driver near its limit gets a buf_8 beside it, unless it is one already or
# a macro, which gets a buf_4 with a small input. A load pin near its slew
# limit gets a buf_4 beside it when its driver is more than 100 um away: the
# new cell sees the slew against a cell input's limit of 2.5 ns, not the
# macro's 0.38 to 0.60 ns. A near load with a weak driver gets the driver
# buffered. A pin that none of these rules mends is listed and left.
proc buffer_near_limits {fraction} {
  global block near_limit_buffers near_limit_left
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set local [[ord::get_db] findMaster sg13g2_buf_4]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set done_nets [dict create]
  set pins [near_limit_pins $fraction]
  dict for {name records} $pins {
    set sta_pin [get_pins -quiet $name]
    if {![llength $sta_pin]} {
      lappend near_limit_left "$name (a port)"
      continue
    }
    set pin [sta::sta_to_db_pin $sta_pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver_pin [$net getFirstOutput]
    if {$driver_pin eq "NULL"} {
      lappend near_limit_left "$name (no cell drives it)"
      continue
    }
    set target ""
    if {![$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x y
      lassign [$driver_pin getAvgXY] found_driver driver_x driver_y
      if {$found && $found_driver && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set target [list $pin $local]
      }
    }
    if {$target eq ""} {
      if {[dict exists $done_nets [$net getName]]} continue
      set driver [$driver_pin getInst]
      set master_name [[$driver getMaster] getName]
      if {[$driver isDoNotTouch] || $master_name in {sg13g2_buf_8 sg13g2_buf_16}} {
        lappend near_limit_left "$name (driver [$driver getName] is $master_name or held)"
        continue
      }
      set target [list $driver_pin [expr {[[$driver getMaster] isBlock] ? $local : $strong}]]
    }
    lassign $target split master
    split_pin $split $master ${::added_prefix}limit_buffer_$near_limit_buffers
    puts "limit_buffer_$near_limit_buffers: [$master getName] at [[$split getInst] getName]/[[$split getMTerm] getName] for $name: [lindex $records 0]"
    incr near_limit_buffers
    if {$split eq $driver_pin} {
      dict set done_nets [$net getName] 1
    }
  }
  return [dict size $pins]
}
set near_limit_buffers 0
set near_limit_left {}
