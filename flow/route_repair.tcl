source flow/common.tcl
source flow/edit.tcl
set edit_name route_repair
set added_prefix ""

read_three_corners
read_db $build_dir/macro_diodes.odb
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]

# PORT NET NAMES
# Synthesis names each output register after its port, and buffer_ports leaves
# the port's name on the net from the port buffer. The SPEF reader takes an
# internal node of that net (cand_data[13]:8) for a pin of the register, drops
# it with STA-1652 and leaves the net partly annotated, so the net is renamed.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [string map {\\ {}} [$inst getName]] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names [string map {\\ {}} $name]]} continue
  set new_name [regsub {^[^\[]+} $name {&_port}]
  if {![llength [$net getBTerms]] || [$block findNet $new_name] ne "NULL"} {
    error "net $name shares its name with an instance and cannot become $new_name"
  }
  $net rename $new_name
  incr renamed
}
puts "$renamed port nets renamed"

# The stream and register port budgets count from the register nearest the
# mean clock arrival. The SDC is read after the parasitics, because without
# them that register was chosen 0.56 ns off the mean and every input's hold
# read that much too good.
read_extracted route_repair_pass
read_constraints $func_sdc

set pass_records {}
# The router's markers: the macro diode step's reroute where it made one.
set markers [count_markers $report_dir/[expr {[file exists $report_dir/macro_diodes_drc.rpt] ? "macro_diodes" : "route"}]_drc.rpt]
collect_clock_network
set_routing_resources

# FAR CLOCK SINKS
# The tree builder hangs a few flops straight on a trunk net that also feeds
# clock buffers. Where such a flop lies far from the net's driver, its clock
# pin sees the whole trunk wire (191 ps of slew at typical, against 150, on a
# flop 700 um away). Each flop over 150 um away gets a buffer of its own.
proc buffer_far_clock_sinks {} {
  global block
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set reach [expr {150 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set buffers 0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr buffers
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far $iterm
        }
      }
    }
    if {!$buffers} continue
    foreach iterm $far {
      split_pin $iterm $master clock_sink_buffer_$count
      [[[$block findInst clock_sink_buffer_$count] findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "$count far clock sinks buffered"
}

# ROUND
# Each pass reads the parasitics of the routed database and repairs what it
# finds in one edit and one reroute: antennas, slew and capacitance, setup and
# hold. The round ends when a pass finds nothing, when its repairs change
# nothing, or after four passes.
# Setup is repaired in every pass that reads a miss. Nets that a pass's own
# buffers cut have no parasitics until the next extraction, so a first pass
# that buffers a long net reports no setup miss on it, and a clean rebuild
# left -0.78 ns after the reroute with setup repaired in the first pass only.
set pass_limit 4
for {set pass 1} {1} {incr pass} {
  if {$pass > 1} {
    read_extracted route_repair_pass
  }
  set record [record_pass [expr {$pass == 1 ? "before repair" : "after reroute [expr {$pass - 1}]"}]]
  lassign $record label setup hold_slow hold_typical hold_fast tns slews caps fanouts antenna_nets
  set open [expr {$slews + $caps + $fanouts + $antenna_nets > 0 || min($setup, $hold_slow, $hold_typical, $hold_fast) < 0}]
  if {$pass == 1} {
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/route_repair_before_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_before_electrical.rpt
  } elseif {!$open || $pass == $pass_limit} {
    break
  }

  start_edit
  if {$pass == 1} {
    buffer_far_clock_sinks
  }
  if {$antenna_nets} {
    repair_antennas sg13g2_antennanp -diode_only
  }
  free_for_repair 1
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  buffer_drivers
  if {$pass == 1 || $setup < 0} {
    repair_timing -setup -setup_margin 0.0 -max_passes 10
    buffer_slow_stages
  }
  repair_timing -hold -hold_margin $hold_margin
  add_delay_cells
  free_for_repair 0
  if {![finish_edit]} break
}
puts "$delay_cells delay cells and $driver_buffers driver buffers put in by hand"

# REPORTS
save_stage route_repair
foreach corner {slow typical fast} {
  file copy -force $build_dir/route_repair_pass_$corner.spef $build_dir/route_repair_$corner.spef
}
report_cell_classes $report_dir/route_repair_cells.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/route_repair_setup.rpt
foreach scene {slow typical fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $report_dir/route_repair_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_electrical.rpt

set channel [open $report_dir/route_repair_summary.rpt w]
puts $channel [format "%-17s %7s %7s %7s %7s %8s %5s %5s %6s %8s %7s" pass setup hold hold hold TNS slew cap fanout antenna markers]
puts $channel [format "%-17s %7s %7s %7s %7s %8s" "" slow slow typical fast slow]
foreach record $pass_records {
  puts $channel [format "%-17s %7s %7s %7s %7s %8s %5s %5s %6s %8s %7s" {*}$record]
}
close $channel
puts [read [open $report_dir/route_repair_summary.rpt]]

# An antenna net that the last reroute leaves goes to the ECO stage, which
# reads this database next, puts in diodes and stops the flow if any net still
# breaks the ratio. A clean rebuild left one sink at 200.65 against 200 after
# the third reroute, on a net whose other sink already had its diode.
if {$antenna_nets} {
  puts "$antenna_nets nets still break the antenna ratio after $pass_limit passes, left to the ECO stage, see $report_dir/route_repair_antenna.rpt"
}
