source flow/common.tcl
source flow/edit.tcl
set edit_name revb_final

# REVISION B: DATABASE, LAYOUT AND REPORTS
# Reads the revision after the ECO stage and its macro input diodes, checks
# its supplies, and writes the final database, the layout, the netlists and
# the port reports.
read_three_corners
read_db $build_dir/eco_diodes.odb
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]
source $report_dir/revb_figures.tcl
if {!$routed} {
  error "the revision was not routed: a placed database only tries eco/revb.tcl out"
}

# SUPPLY AND CHECKS
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/revb_$net.rpt]} {
    error "supply net $net is not fully connected, see $report_dir/revb_$net.rpt"
  }
}

# DATABASE, LAYOUT AND NETLISTS
# read_extracted saves the final database before it extracts it, and the
# constraints are read after the parasitics, as in the repair round.
read_extracted final
read_constraints constraints/vpr_revb_func.sdc
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr

# TIMING AFTER THE ECO
set feature_inputs [get_ports {feat_valid feat_data[*] feat_last feat_mode}]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
report_checks -path_delay max -from $feature_inputs -scenes slow -digits 3 -fields {slew capacitance fanout} \
  > $report_dir/revb_ports.rpt
report_checks -path_delay min -from $feature_inputs -scenes fast -digits 3 >> $report_dir/revb_ports.rpt
report_checks -path_delay max -to $candidate_outputs -scenes slow -digits 3 >> $report_dir/revb_ports.rpt
foreach scene {slow typical fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/revb_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/revb_electrical.rpt
set antenna_nets [check_antennas -report_file $report_dir/revb_antenna.rpt]
set drc_report [expr {[file exists $report_dir/eco_drc.rpt] ? "$report_dir/eco_drc.rpt" : "$report_dir/revb_route_drc.rpt"}]
set markers [count_markers $drc_report]

set channel [open $report_dir/revb_summary.rpt w]
puts $channel "extracted, propagated clocks"
puts $channel "feature pins: $feature_window"
foreach {label scene side} {
  "setup WNS, slow" slow max
  "hold WNS, slow" slow min
  "hold WNS, typical" typical min
  "hold WNS, fast" fast min
} {
  puts $channel [format "%-34s %8.3f ns" $label [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}
puts $channel [format "%-34s %8.3f ns" "setup TNS, slow" [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
foreach {label paths side scene budget} [list \
    "feature inputs, setup, slow" [list -from $feature_inputs] max slow "5.0 ns outside" \
    "feature inputs, hold, fast" [list -from $feature_inputs] min fast "0 ns outside" \
    "candidate outputs, setup, slow" [list -to $candidate_outputs] max slow "5.5 ns outside"] {
  set path [lindex [find_timing_paths {*}$paths -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    error "no timed path for $label"
  }
  puts $channel [format "%-34s %8.3f ns slack (%s), %s" $label [expr {[$path slack] * 1e9}] $budget \
    [get_full_name [$path pin]]]
}
puts $channel [format "%-34s %8d slew, %d capacitance" "electrical violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $channel [format "%-34s %8d after %d repair rounds and the ECO stage" "antenna nets" $antenna_nets $antenna_rounds]
puts $channel [format "%-34s %8s in [file tail $drc_report]" "router markers" $markers]
puts $channel [format "%-34s %8d" "delay cells put in by hand" $revb_delay_cells]
close $channel
puts [read [open $report_dir/revb_summary.rpt]]

if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule, see $report_dir/revb_antenna.rpt"
}
