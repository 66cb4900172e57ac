source flow/common.tcl

open_stage global_place
read_constraints $func_sdc

# TIE CELLS
# Synthesis left one tie cell for each value, and repair_tie_fanout would give
# every load its own copy. Instead the loads are taken in serpentine order over
# 20 um bands and given one tie for at most eight of them within 40 um, placed
# at their centre. The legalizer then moves each tie to the nearest free site.
# The spare clusters keep their own ties.
proc group_tie_loads {master_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set index 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master || [string match spare_* [$tie getName]]} continue
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups {}
    set group {}
    foreach load $loads {
      lassign [lindex $group 0] first_row first_order first_x first_y
      if {[llength $group] == $fanout
          || ([llength $group] && abs([lindex $load 2] - $first_x) + abs([lindex $load 3] - $first_y) > 2 * $band)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set copy [odb::dbInst_create $block $master tie_${master_name}_$index]
      set copy_net [odb::dbNet_create $block tie_${master_name}_net_$index]
      incr index
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load row order x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      [lindex [$copy getITerms] [lsearch -exact [lmap iterm [$copy getITerms] {$iterm isOutputSignal}] 1]] connect $copy_net
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    # A constant output port stays on the original tie.
    if {![llength [$net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "$index $master_name cells for at most $fanout loads each"
}
group_tie_loads sg13g2_tielo 8
group_tie_loads sg13g2_tiehi 8
global_connect

# PORT BUFFERS
# Each switching port gets a buffer of its own beside the pin, so the outside
# drive and load meet one known cell. The scan ports get theirs when the
# chains are stitched.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ELECTRICAL REPAIR
# Case analysis holds scan_en and scan_mode constant, and repair_design leaves
# constant nets alone. Both drive every clock gate and reset bypass, so they
# are released for the repair and held again for the reports. The margins
# cover the macros' tight enable slew limit (0.6 ns).
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
# The corridor's partial blockage steers only the global placer. The detailed
# placer takes it as a full blockage and would push the ingest logic out of the
# corridor, so it is removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# The port and repair buffers need their supply pins on the grid too.
global_connect

# REPORTS
estimate_parasitics -placement
report_cell_classes $report_dir/place_cells.rpt
report_design_area

report_timing_summary $report_dir/place_summary.rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/place_setup_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $report_dir/place_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

save_stage place
write_def $build_dir/place.def
