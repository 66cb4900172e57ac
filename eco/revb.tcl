source flow/common.tcl
source flow/routing.tcl

# START
set start_db [expr {[info exists ::env(REVB_START)] ? $::env(REVB_START) : "build/vpr/final.odb"}]
read_libraries
read_db $start_db
set_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The routed base has its clock tree, so the budgets count from its mean
# arrival. A placed database serves only to try the script out: it has no
# tree, so hold is not repaired, and no wiring, so it is routed globally in
# full and never detail-routed.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_constraints constraints/vpr_revb_func.sdc
puts "start $start_db, [expr {$routed ? "routed" : "placed only"}]"

# The global router takes the base's resources. On a routed start it follows
# every change from here on, so that only changed nets are routed again.
remove_fillers
set_routing_resources
if {$routed} {
  global_route -start_incremental
}

# START STATE
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_instances [dict create]
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] [instance_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# CLOCK NETWORK
# The clock buffers and inverters and every clock net are dont_touch for the
# repair, so the tree stays as signed off. The clock gates are left out,
# because the repair must still be free to buffer their enables (it stops
# with RSZ-3006 at a dont_touch load). Their clock nets are held, they have
# no other size, and the legalization below locks them.
set clock_network {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![sta::is_clock $pin]} continue
    lappend clock_network [$pin net]
    set cell [[$pin instance] liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      lappend clock_network [$pin instance]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_network [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
  }
}
set_dont_touch $clock_network
puts "clock network: [llength $clock_network] cells and nets kept"

# FEATURE PINS
# The 68 pins leave the north edge for the west edge, y 850 to 1,015 um in the
# core, bottom to top in the feature extractor's order. They take the layer
# and shape of the east edge's pins, on tracks spread evenly over the window.
proc pin_rank {name} {
  if {[regexp {^feat_data\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  set control [lsearch -exact {feat_last feat_mode feat_valid feat_ready} $name]
  if {$control < 0} {
    error "unexpected feature port $name"
  }
  return [expr {64 + $control}]
}
set feature_ports {}
foreach bterm [$block getBTerms] {
  if {[string match feat_* [$bterm getName]]} {
    lappend feature_ports [$bterm getName]
  }
}
set feature_ports [lsort -command {apply {{a b} {expr {[pin_rank $a] - [pin_rank $b]}}}} $feature_ports]
set rank 0
foreach name $feature_ports {
  if {[pin_rank $name] != $rank} {
    error "feature port [lindex $feature_ports $rank] out of order or missing"
  }
  incr rank
}
if {$rank != 68} {
  error "expected 68 feature ports, found $rank"
}

set east_shape ""
foreach bterm [$block getBTerms] {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$shape xMax] == [$die xMax]} {
    set east_shape $shape
    break
  }
}
if {$east_shape eq ""} {
  error "no pin on the east edge to take the layer from"
}
set pin_layer [$east_shape getTechLayer]
set pin_size [list [microns [expr {[$east_shape xMax] - [$east_shape xMin]}]] \
                   [microns [expr {[$east_shape yMax] - [$east_shape yMin]}]]]

set window_low [expr {[$core yMin] + [um 850]}]
set window_high [expr {[$core yMin] + [um 1015]}]
set window {}
foreach y [[$block findTrackGrid $pin_layer] getGridY] {
  if {$y >= $window_low && $y <= $window_high} {
    lappend window $y
  }
}
set gaps [expr {[llength $feature_ports] - 1}]
foreach name $feature_ports {
  set y [lindex $window [expr {round(double([pin_rank $name]) * ([llength $window] - 1) / $gaps)}]]
  place_pin -pin_name $name -layer [$pin_layer getName] -pin_size $pin_size -force_to_die_boundary \
    -location [list 0 [microns $y]]
}

# REPEATERS
# Each feature net runs east from its pin into the west corridor, along the
# corridor to the height of its far end, then along the channel to it. A
# buffer sits just inside the pin and repeaters follow every 350 um. The
# base's own port buffer, if the pin had one, moves with the pin.
set repeater sg13g2_buf_4
set spacing [um 350]
set entry_x [expr {[$core xMin] + [um 3]}]
set lane_low [expr {[$core xMin] + [um 15]}]
set lane_high [expr {[$core xMin] + [um 105]}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Points every spacing along a Manhattan path, none within a quarter spacing of its end.
proc path_points {corners spacing} {
  set total 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set points {}
  set walked 0
  set next $spacing
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length && $next < $total - $spacing / 4} {
      set step [expr {$next - $walked}]
      lappend points [expr {$x0 + ($x1 > $x0 ? $step : ($x1 < $x0 ? -$step : 0))}] \
                     [expr {$y0 + ($y1 > $y0 ? $step : ($y1 < $y0 ? -$step : 0))}]
      incr next $spacing
    }
    incr walked $length
  }
  return $points
}

proc place_repeater {pins x y name} {
  global block repeater
  set inst [insert_buffer -buffer_cell $repeater -load_pins $pins -location [list [microns $x] [microns $y]] \
              -buffer_name $name -net_name ${name}net]
  return [$block findInst [sta::get_full_name $inst]]
}
proc move_to {inst x y} {
  $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set repeaters 0
set moved_port_buffers {}
foreach name $feature_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set label revb_[string map {[ _ ] {}} $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set lane_x [expr {$lane_low + [pin_rank $name] * ($lane_high - $lane_low) / $gaps}]

  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      set head [[lindex $loads 0] getInst]
      move_to $head $entry_x $pin_y
      lappend moved_port_buffers [$head getName]
    } else {
      set head [place_repeater [lmap iterm $loads {sta_pin $iterm}] $entry_x $pin_y ${label}_0_]
      incr repeaters
    }
    lassign {0 0} far_x far_y
    set loads [loads_of [output_net $head]]
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      incr far_x $x
      incr far_y $y
    }
    set far_x [expr {$far_x / [llength $loads]}]
    set far_y [expr {$far_y / [llength $loads]}]
    set index 1
    foreach {x y} [path_points [list $entry_x $pin_y $lane_x $pin_y $lane_x $far_y $far_x $far_y] $spacing] {
      set pins [lmap iterm [loads_of [output_net $head]] {sta_pin $iterm}]
      set head [place_repeater $pins $x $y ${label}_${index}_]
      incr index
      incr repeaters
    }
  } else {
    set driver [driver_of $net]
    if {[is_buffer $driver] && ![llength [loads_of $net]]} {
      set tail [$driver getInst]
      move_to $tail $entry_x $pin_y
      lappend moved_port_buffers [$tail getName]
    } else {
      set tail [insert_buffer -buffer_cell $repeater -net [get_nets -of_objects [get_ports $name]] \
                  -location [list [microns $entry_x] [microns $pin_y]] -buffer_name ${label}_0_ -net_name ${label}_0_net]
      set tail [$block findInst [sta::get_full_name $tail]]
      incr repeaters
    }
    lassign [center [[driver_of [[input_pin $tail] getNet]] getInst]] far_x far_y
    set index 1
    foreach {x y} [path_points [list $entry_x $pin_y $lane_x $pin_y $lane_x $far_y $far_x $far_y] $spacing] {
      set tail [place_repeater [list [sta_pin [input_pin $tail]]] $x $y ${label}_${index}_]
      incr index
      incr repeaters
    }
  }
}
puts "feature nets: $repeaters repeaters added, port buffers moved: [join $moved_port_buffers {, }]"

# REPAIR
# Placement estimates serve the whole repair. Parasitics extracted from the
# routed base would leave every new net without wire (EST-0027), and those are
# the long feature nets. Buffers of the base are never removed.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
if {$::clock_tree_built} {
  repair_timing -hold -hold_margin 0.03
}
unset_dont_touch $clock_network

# LEGALIZATION
# Only new, resized and moved cells may move: every other cell is locked
# while the detailed placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_instances $name]
      && [dict get $start_instances $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING AFTER THE ECO
estimate_parasitics -placement
set feature_inputs [get_ports {feat_valid feat_data[*] feat_last feat_mode}]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set channel [open $report_dir/revb_summary.rpt w]
puts $channel "placement estimates, [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]"
foreach {label scene side} {
  "setup WNS, slow" slow max
  "hold WNS, slow" slow min
  "hold WNS, fast" fast min
} {
  puts $channel [format "%-24s %8.3f ns" $label [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}
puts $channel [format "%-24s %8.3f ns" "setup TNS, slow" [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
foreach {label paths} [list "feature inputs, slow" [list -from $feature_inputs] \
                            "candidate outputs, slow" [list -to $candidate_outputs]] {
  set path [lindex [find_timing_paths {*}$paths -path_delay max -scenes slow] 0]
  puts $channel [format "%-24s %8.3f ns setup slack" $label [expr {[$path slack] * 1e9}]]
}
close $channel
puts [read [open $report_dir/revb_summary.rpt]]
report_checks -path_delay max -from $feature_inputs -scenes slow -digits 3 -fields {slew capacitance fanout} \
  > $report_dir/revb_feature_inputs.rpt
report_checks -path_delay max -to $candidate_outputs -scenes slow -digits 3 > $report_dir/revb_candidate_outputs.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/revb_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/revb_electrical.rpt

# ROUTING
# Every net whose pins changed, moved or were added loses its wires, and the
# incremental global route gives it new guides. The rest keep their wiring.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$routed} {
  set changed_instances [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_instances $name] || [dict get $start_instances $name] ne [instance_state $inst]} {
      dict set changed_instances $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $feature_ports} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "wires removed from $rerouted nets"
  global_route -end_incremental -verbose -congestion_report_file $report_dir/revb_congestion.rpt

  # Fill goes in ahead of the detailed route, as in the base flow. The router
  # takes its layer range from the database.
  proc fill_and_route {} {
    global fill_cells report_dir
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/revb_route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 4
  }
  fill_and_route

  # A rerouted long net can break the antenna rule again. Diodes need free
  # sites, so the fill comes out for each repair, at most three times.
  set round 0
  while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    fill_and_route
    incr round
  }
  check_antennas -report_file $report_dir/revb_antenna.rpt
} else {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/revb_congestion.rpt
  filler_placement $fill_cells
}

# SUPPLY AND CHECKS
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/revb_$net.rpt]} {
    error "supply net $net is not fully connected, see $report_dir/revb_$net.rpt"
  }
}

# DATABASE AND LAYOUT
save_stage final
write_def $build_dir/final.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr
