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
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}
proc net_pin_lists {} {
  set lists [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set lists [$net getName] [net_pins $net]
    }
  }
  return $lists
}
set start_instances [instance_states]
set start_nets [net_pin_lists]

# CLOCK NETWORK
# The clock buffers and inverters and every clock net are dont_touch for each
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
puts "clock network: [llength $clock_network] cells and nets kept"

# FEATURE PINS
# The 68 pins leave the north edge for the lower half of the west edge, bottom
# to top in the feature extractor's order. They take the layer and shape of
# the east edge's pins, on tracks spread evenly over the window.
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

# The window follows the die: it ends 2 um below the mid-point of the west
# edge and spans 165 um, about 2.5 um a pin, so the top pins keep a margin
# to the upper half on any outline.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set window_high [expr {$middle - [um 2]}]
set window_low [expr {$window_high - [um 165]}]
set window {}
foreach y [[$block findTrackGrid $pin_layer] getGridY] {
  if {$y >= $window_low && $y <= $window_high} {
    lappend window $y
  }
}
set gaps [expr {[llength $feature_ports] - 1}]
if {[llength $window] <= $gaps} {
  error "[llength $window] tracks in the feature window, fewer than the 68 pins"
}
foreach name $feature_ports {
  set y [lindex $window [expr {round(double([pin_rank $name]) * ([llength $window] - 1) / $gaps)}]]
  place_pin -pin_name $name -layer [$pin_layer getName] -pin_size $pin_size -force_to_die_boundary \
    -location [list 0 [microns $y]]
}

set outside {}
set pin_low $middle
set pin_high [$die yMin]
foreach name $feature_ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[$box xMin] != [$die xMin] || [$box yMax] >= $middle} {
    lappend outside $name
  }
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}
if {[llength $outside]} {
  error "feature pins outside the lower half of the west edge: [join $outside {, }]"
}
set feature_window [format "core y %.2f to %.2f um, the west edge's mid-point at core y %.2f um" \
  [microns [expr {$pin_low - [$core yMin]}]] [microns [expr {$pin_high - [$core yMin]}]] \
  [microns [expr {$middle - [$core yMin]}]]]
puts "feature pins: $feature_window"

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

# REPAIR ON PLACEMENT ESTIMATES
# Parasitics extracted from the routed base would leave every new net without
# wire (EST-0027), and those are the long feature nets. Buffers of the base
# are never removed. Hold waits for the routed layout: at these estimates the
# base shows several hundred hold misses that extraction does not, and each
# would cost a delay cell.
estimate_parasitics -placement
set_dont_touch $clock_network
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
unset_dont_touch $clock_network

# LEGALIZATION
# Only new, resized and moved cells may move: every other cell is locked
# while the detailed placer runs.
proc legalize_changed {reference} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $reference $name]
        && [dict get $reference $name] eq [instance_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed $start_instances

# ROUTING
# Every net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires, and the incremental global route gives it new guides. The
# rest keep their wiring. Fill goes in ahead of the detailed route, as in the
# base flow, and the router takes its layer range from the database.
proc fill_and_route {} {
  global fill_cells report_dir
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/revb_route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 4
}
proc reroute_changed {reference_instances reference_nets} {
  global report_dir
  set block [ord::get_db_block]
  set changed_instances [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference_instances $name] || [dict get $reference_instances $name] ne [instance_state $inst]} {
      dict set changed_instances $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $reference_nets $name] || [dict get $reference_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "[dict size $changed_instances] cells new or changed, wires removed from $rerouted nets"
  global_route -end_incremental -verbose -congestion_report_file $report_dir/revb_congestion.rpt
  fill_and_route
}

# Extraction drops the router's patches from the wires in memory, so it runs
# on the saved database in a session of its own.
proc read_extracted {stage} {
  global build_dir
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
}

set feature_inputs [get_ports {feat_valid feat_data[*] feat_last feat_mode}]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]

if {$routed} {
  reroute_changed $start_instances $start_nets

  # REPAIR ON THE ROUTED LAYOUT
  # Slew, capacitance and hold are repaired at both corners on the extracted
  # ECO route. Scan enable and test mode are set free, so that the shift paths
  # into the scan inputs get their hold repair too. The margins cover the gap
  # between this extraction and sign-off's.
  save_stage eco_route
  read_extracted eco_route
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/revb_route_electrical.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/revb_route_hold_fast.rpt
  remove_fillers
  set routed_instances [instance_states]
  set routed_nets [net_pin_lists]
  global_route -start_incremental
  set_dont_touch $clock_network
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin 0.05

  # repair_timing can leave a few hold endpoints (RSZ-0064). Each one that has
  # a nanosecond of setup to spare gets a delay cell in front of its pin, which
  # is several times any miss left. insert_buffer stops in the detailed
  # placer's set-up here, so the cell is put in by hand beside its load and
  # legalized with the rest.
  set endpoints {}
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
      set pin [$path_end pin]
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {D SCD}
          && [get_property $pin slack_max] >= 1.0} {
        lappend endpoints [get_full_name $pin]
      }
    }
  }
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set delay_cells 0
  foreach pin_name [lsort -unique $endpoints] {
    set load [sta::sta_to_db_pin [get_pins $pin_name]]
    set driven [$load getNet]
    set delay_net [odb::dbNet_create $block revb_hold_delay_net_$delay_cells]
    set delay_cell [odb::dbInst_create $block $delay_master revb_hold_delay_$delay_cells]
    $load disconnect
    $load connect $delay_net
    [$delay_cell findITerm A] connect $driven
    [$delay_cell findITerm X] connect $delay_net
    $delay_cell setLocation {*}[[$load getInst] getLocation]
    $delay_cell setPlacementStatus PLACED
    incr delay_cells
  }
  puts "$delay_cells delay cells put in front of hold endpoints"
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  unset_dont_touch $clock_network
  legalize_changed $routed_instances
  reroute_changed $routed_instances $routed_nets

  # ANTENNAS
  # A rerouted long net can break the antenna rule again. Diodes need free
  # sites, so the fill comes out for each repair, which reroutes the nets that
  # it touched. The loop stops at no violation, or fails after four rounds.
  set antenna_rounds 0
  while {[set antenna_nets [check_antennas -report_file $report_dir/revb_antenna.rpt]] > 0 && $antenna_rounds < 4} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    fill_and_route
    incr antenna_rounds
  }
} else {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/revb_congestion.rpt
  filler_placement $fill_cells
}

# HAND-OVER TO THE ECO STAGE
# The base's ECO stage (flow/eco.tcl) then mends the pins that the reroute
# left near their slew and capacitance limits, and eco/revb_final.tcl writes
# the revision's database, layout, netlists and reports. The figures of this
# part go to them in a file.
if {$routed && $antenna_nets > 0} {
  error "$antenna_nets nets still break the antenna rule after $antenna_rounds rounds, see $report_dir/revb_antenna.rpt"
}
global_connect
save_stage revb_repair
set channel [open $report_dir/revb_figures.tcl w]
puts $channel "# Written by eco/revb.tcl for eco/revb_final.tcl."
puts $channel [list set feature_window $feature_window]
puts $channel [list set routed $routed]
if {$routed} {
  puts $channel [list set antenna_rounds $antenna_rounds]
  puts $channel [list set revb_delay_cells $delay_cells]
}
close $channel
