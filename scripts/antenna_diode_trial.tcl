# A trial edit outside the flow: an sg13g2_antennanp beside each macro input
# named in DIODE_PINS (instance and pin, in pairs), on a copy of a routed
# database, with the flow's own edit procedures (fill removed, unchanged cells
# held, only the changed nets routed again, fill put back). It reads
# BUILD_DIR/start.odb and writes BUILD_DIR/eco.odb and BUILD_DIR/final.def,
# for flow/stream_gds.py and a stricter antenna reading of the GDS. Run 65
# used it on the grade's final database; it is not a stage of the flow.
#
#   BUILD_DIR=<scratch> FUNC_SDC=constraints/vpr_111_func.sdc \
#   DIODE_PINS="u_node_mem0.g_size.u_macro A_ADDR\[5\] u_score_mem.u_macro B_ADDR\[4\]" \
#   openroad -no_init -exit scripts/antenna_diode_trial.tcl
source flow/common.tcl
source flow/routing.tcl
source flow/edit.tcl
open_stage start
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_resources
set edit_name antfix
if {![info exists ::env(DIODE_PINS)] || [llength $::env(DIODE_PINS)] % 2 || ![llength $::env(DIODE_PINS)]} {
  error "DIODE_PINS must name instance and pin pairs"
}
start_edit
set master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set n 0
foreach {iname pin} $::env(DIODE_PINS) {
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} {
    error "no instance $iname"
  }
  set it [$inst findITerm $pin]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} {
    error "no connected pin $iname/$pin"
  }
  set net [$it getNet]
  set pb [$it getBBox]
  set mb [$inst getBBox]
  set x [expr {([$pb xMin] + [$pb xMax]) / 2}]
  # The pin edge is the macro side nearest the pin; the diode starts one row
  # outside it, and the legaliser takes it to the nearest free site.
  if {abs([$pb yMin] - [$mb yMin]) < abs([$pb yMax] - [$mb yMax])} {
    set y [expr {[$mb yMin] - $row_height}]
  } else {
    set y [expr {[$mb yMax] + $row_height}]
  }
  set d [odb::dbInst_create $block $master antfix_$n]
  $d setLocation $x $y
  $d setPlacementStatus PLACED
  [$d findITerm A] connect $net
  puts "antfix_$n on [$net getName] ($iname/$pin) at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  incr n
}
finish_edit
for {set i 0} {$i < $n} {incr i} {
  set loc [[$block findInst antfix_$i] getLocation]
  puts "antfix_$i placed at [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]"
}
puts "router markers: $markers"
check_antennas -report_file $report_dir/antfix_antenna.rpt
save_stage eco
write_def $build_dir/final.def
