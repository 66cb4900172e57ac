source flow/common.tcl
source flow/routing.tcl

open_stage route
set ::clock_tree_built 1
read_constraints constraints/vpr_func.sdc
set block [ord::get_db_block]

# PARASITICS
proc read_extracted {stage} {
  global build_dir
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
}
read_extracted route
report_timing_summary $report_dir/route_repair_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/route_repair_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_before_electrical.rpt

# START STATE
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set start_instances [dict create]
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] [instance_state $inst]
}
global_route -start_incremental

# REPAIR
# The clock buffers and clock nets stay as built. The clock gates are left
# free, because repair_design stops (RSZ-3006) when it cannot buffer a gate's
# enable, and they have no other size to take. Margins cover the gap between
# this extraction and sign-off's.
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
foreach object $clock_network {
  $object setDoNotTouch 1
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_timing -hold -hold_margin 0.03

# repair_timing can leave a few hold endpoints (RSZ-0064). Each one that has
# setup slack to spare gets a delay cell in front of its pin.
proc hold_endpoints {} {
  set pins {}
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
      set pin [$path_end pin]
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {D SCD}} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}
# insert_buffer crashes here in the detailed placer's set-up, so the cell is
# put in by hand beside its load and legalized with the rest.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_cells 0
foreach round {1 2 3} {
  set endpoints [hold_endpoints]
  if {![llength $endpoints]} break
  foreach pin_name $endpoints {
    if {[get_property [get_pins $pin_name] slack_max] < 1.0} continue
    set load [sta::sta_to_db_pin [get_pins $pin_name]]
    set driven [$load getNet]
    set delay_net [odb::dbNet_create $block hold_delay_net_$delay_cells]
    set delay_cell [odb::dbInst_create $block $delay_master hold_delay_$delay_cells]
    $load disconnect
    $load connect $delay_net
    [$delay_cell findITerm A] connect $driven
    [$delay_cell findITerm X] connect $delay_net
    $delay_cell setLocation {*}[[$load getInst] getLocation]
    $delay_cell setPlacementStatus PLACED
    incr delay_cells
  }
  estimate_parasitics -placement
}
puts "$delay_cells delay cells put in front of hold endpoints"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach object $clock_network {
  $object setDoNotTouch 0
}

# LEGALIZATION
# Only new and resized cells may move.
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

# ROUTING
# Every net on a new, resized or moved cell loses its wires and gets new
# guides. The rest keep their wiring.
set changed 0
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_instances $name] && [dict get $start_instances $name] eq [instance_state $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$changed cells added, resized or moved, wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
filler_placement $fill_cells
global_connect
# The markers left over the macro rows clear by about a tenth a pass at over
# ten minutes a pass, so the repair round stops after a few passes.
detailed_route -output_drc $report_dir/route_repair_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 4
check_antennas -report_file $report_dir/route_repair_antenna.rpt

# REPORTS
save_stage route_repair
read_extracted route_repair
report_cell_classes $report_dir/route_repair_cells.rpt
report_timing_summary $report_dir/route_repair_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/route_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/route_repair_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_electrical.rpt
