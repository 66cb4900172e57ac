source flow/common.tcl
source flow/edit.tcl
source flow/clock_edit.tcl

# ECO STAGE
# The last edit on a routed database, for the base after its repair round and
# for revision B after its pin move. It mends the pins still near their slew
# or capacitance limits, any antenna or hold miss, and a setup miss by the
# slow stages on its paths, and reroutes only what it changed. The start, the constraints and the names of the added cells come
# from the caller.
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build_dir/route_repair.odb"}]
set sdc_file [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $func_sdc}]
set edit_name eco
set added_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]

read_three_corners
read_db $start_db
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]
puts "start $start_db, constraints $sdc_file"

# As in the repair round, the constraints are read after the parasitics.
read_extracted eco_pass
read_constraints $sdc_file
collect_clock_network
set_routing_resources

# Sign-off's slew and capacitance on the same pins came within 0.1% of this
# extraction's (A_WEN 0.6544 ns in both, place10182/X 300.1 fF against 300.3).
# The 5% margin covers the reroute of the nets that the stage changes.
set limit_fraction 0.95
set pass_records {}
set clock_splits 0
set clock_delays 0
# Revision B keeps the base's clock tree, which its frozen check compares, so
# only the base's and the grade's stages edit the tree.
set clock_edits [expr {![info exists ::env(ECO_START)]}]
set markers -
file delete -force $report_dir/eco_drc.rpt

# PASSES
# Each pass reads the parasitics of the routed database, mends what it finds
# in one edit and one reroute, and the stage ends when a pass finds nothing,
# when its edit changes nothing, or after three passes.
set pass_limit 3
set near_limit_counts {}
for {set pass 1} {1} {incr pass} {
  if {$pass > 1} {
    read_extracted eco_pass
  }
  set record [record_pass [expr {$pass == 1 ? "start" : "after reroute [expr {$pass - 1}]"}]]
  lassign $record label setup hold_slow hold_typical hold_fast tns slews caps fanouts antenna_nets
  set near [dict size [near_limit_pins $limit_fraction]]
  lappend near_limit_counts $near
  set hold_open [expr {min($hold_slow, $hold_typical, $hold_fast) < 0}]
  set setup_open [expr {$setup < 0}]
  if {$pass == 1} {
    report_check_types -max_slew -max_capacitance -max_count 20 -digits 4 > $report_dir/eco_start_electrical.rpt
  }
  set partial_nets [partly_extracted_nets]
  puts "[llength $partial_nets] partly extracted nets [join $partial_nets { }]"
  set port_clocks [port_register_clocks]
  report_port_clocks $port_clocks
  set late_gates {}
  set early_registers {}
  if {$clock_edits} {
    set late_gates [late_port_gates $port_clocks]
    set early_registers [early_port_registers $port_clocks]
  }
  set clock_fanouts [expr {$clock_edits ? $fanouts : 0}]
  set clock_open [expr {$clock_fanouts || [llength $late_gates] || [llength $early_registers]}]
  if {!($near || $antenna_nets || $hold_open || $setup_open || $clock_open || [llength $partial_nets])
      || $pass > $pass_limit} break

  start_edit
  reroute_nets $partial_nets
  # Clock edits come first, on the tree as built, which the repair below
  # leaves alone.
  if {$clock_open} {
    foreach object $clock_network {
      $object setDoNotTouch 0
    }
    if {$clock_fanouts} {
      split_clock_fanouts 8
    }
    advance_late_port_gates $late_gates
    delay_early_registers $early_registers
    collect_clock_network
  }
  if {$antenna_nets} {
    repair_antennas sg13g2_antennanp -diode_only
  }
  free_for_repair 1
  if {$hold_open} {
    repair_timing -hold -hold_margin $hold_margin
    add_delay_cells
  }
  if {$setup_open} {
    buffer_slow_stages
  }
  set near_limit_left {}
  buffer_near_limits $limit_fraction
  free_for_repair 0
  if {![finish_edit]} break
}

# REPORTS
save_stage eco
foreach corner {slow typical fast} {
  file copy -force $build_dir/eco_pass_$corner.spef $build_dir/eco_$corner.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/eco_setup.rpt
foreach scene {slow typical fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_count 20 -digits 4 > $report_dir/eco_electrical.rpt

set channel [open $report_dir/eco_summary.rpt w]
puts $channel "start $start_db, constraints $sdc_file"
puts $channel [format "%-17s %7s %7s %7s %7s %8s %5s %5s %6s %8s %7s %6s" pass setup hold hold hold TNS slew cap fanout antenna markers "> 95%"]
puts $channel [format "%-17s %7s %7s %7s %7s %8s" "" slow slow typical fast slow]
foreach record $pass_records near $near_limit_counts {
  puts $channel [format "%-17s %7s %7s %7s %7s %8s %5s %5s %6s %8s %7s %6s" {*}$record $near]
}
puts $channel "$near_limit_buffers buffers at pins near their limits, $delay_cells delay cells, $driver_buffers buffers at slow stages"
foreach left $near_limit_left {
  puts $channel "not mended in the last edit: $left"
}
dict for {name records} [near_limit_pins $limit_fraction] {
  foreach record $records {
    puts $channel "still over [expr {round($limit_fraction * 100)}]% of its limit: $name $record"
  }
}
close $channel
puts [read [open $report_dir/eco_summary.rpt]]

if {$antenna_nets} {
  error "$antenna_nets nets still break the antenna ratio, see $report_dir/eco_antenna.rpt"
}
if {[llength $partial_nets]} {
  error "[llength $partial_nets] nets still partly extracted: [join $partial_nets { }]"
}
