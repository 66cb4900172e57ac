set db_path [expr {[info exists ::env(COUNT_DB)] ? $::env(COUNT_DB) : "build/vpr/final.odb"}]
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x 15.36
set core_y 11.34
set reach 10.0
set bin 20.0

# Capacitance (fF) from scripts/decap_capacitance.sh at the typical corner,
# leakage (pW) from the typical Liberty
array set cap {sg13g2_decap_8 35.475 sg13g2_decap_4 17.921}
array set leak {sg13g2_decap_8 791.198 sg13g2_decap_4 395.59}

proc region {x y} {
  if {$x < 120} { return west_corridor }
  if {$x >= 1719.04} { return right_region }
  if {$y >= 347.80 && $y <= 468.72} { return posting_channel }
  if {$y >= 1152.94 && $y <= 1281.42} { return channel_B }
  if {$y >= 1532.50 && $y <= 1663.20} { return channel_A }
  return strips_and_gap
}

# ANCHORS
# Clock buffers and inverters, clock gates and macro pin edges
set clock_boxes {}
set gate_boxes {}
set pin_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend pin_boxes [list $x0 $y0 $x1 $y1]
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match sg13g2_slgcp_* $name]} {
    lappend gate_boxes $rect
    continue
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_boxes $rect
        break
      }
    }
  }
}
puts "anchors: [llength $clock_boxes] clock buffers, [llength $gate_boxes] clock gates, [llength $pin_boxes] macro pin edges"

# The small anchors are binned for the search.
set bin_dbu [expr {int($bin * $dbu)}]
set reach_dbu [expr {int($reach * $dbu)}]
foreach {kind boxes} [list clock $clock_boxes gate $gate_boxes] {
  foreach rect $boxes {
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach_dbu) / $bin_dbu}]} {$bx <= ($x1 + $reach_dbu) / $bin_dbu} {incr bx} {
      for {set by [expr {($y0 - $reach_dbu) / $bin_dbu}]} {$by <= ($y1 + $reach_dbu) / $bin_dbu} {incr by} {
        dict lappend anchors($kind) "$bx,$by" $rect
      }
    }
  }
}
proc near {kind x0 y0 x1 y1} {
  global anchors bin_dbu reach_dbu
  set key "[expr {(($x0 + $x1) / 2) / $bin_dbu}],[expr {(($y0 + $y1) / 2) / $bin_dbu}]"
  if {![dict exists $anchors($kind) $key]} { return 0 }
  foreach rect [dict get $anchors($kind) $key] {
    lassign $rect a0 b0 a1 b1
    if {$x0 - $a1 <= $reach_dbu && $a0 - $x1 <= $reach_dbu && $y0 - $b1 <= $reach_dbu && $b0 - $y1 <= $reach_dbu} { return 1 }
  }
  return 0
}
proc near_pins {x0 y0 x1 y1} {
  global pin_boxes reach_dbu
  foreach rect $pin_boxes {
    lassign $rect a0 b0 a1 b1
    if {$x0 - $a1 <= $reach_dbu && $a0 - $x1 <= $reach_dbu && $y0 - $b1 <= $reach_dbu && $b0 - $y1 <= $reach_dbu} { return 1 }
  }
  return 0
}

# COUNTS
set groups {channel_A channel_B posting_channel right_region west_corridor strips_and_gap near_clock_buffer near_clock_gate near_macro_pins all}
foreach group $groups {
  foreach key {sg13g2_decap_8 sg13g2_decap_4 fill_area decap_area} { set count($group,$key) 0 }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set is_decap [string match sg13g2_decap_* $name]
  set is_fill [string match sg13g2_fill_* $name]
  if {!$is_decap && !$is_fill} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  set x [expr {($x0 + $x1) / 2.0 / $dbu - $core_x}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu - $core_y}]
  set member [list all [region $x $y]]
  if {[near clock $x0 $y0 $x1 $y1]} { lappend member near_clock_buffer }
  if {[near gate $x0 $y0 $x1 $y1]} { lappend member near_clock_gate }
  if {[near_pins $x0 $y0 $x1 $y1]} { lappend member near_macro_pins }
  foreach group $member {
    if {$is_decap} {
      incr count($group,$name)
      set count($group,decap_area) [expr {$count($group,decap_area) + $area}]
    } else {
      set count($group,fill_area) [expr {$count($group,fill_area) + $area}]
    }
  }
}
puts [format "%-18s %8s %8s %10s %10s %9s" region decap_8 decap_4 "cap (pF)" "leak (uW)" "decap %"]
foreach group $groups {
  set n8 $count($group,sg13g2_decap_8)
  set n4 $count($group,sg13g2_decap_4)
  set c [expr {($n8 * $cap(sg13g2_decap_8) + $n4 * $cap(sg13g2_decap_4)) / 1000.0}]
  set l [expr {($n8 * $leak(sg13g2_decap_8) + $n4 * $leak(sg13g2_decap_4)) / 1e6}]
  set free [expr {$count($group,decap_area) + $count($group,fill_area)}]
  set share [expr {$free > 0 ? 100.0 * $count($group,decap_area) / $free : 0}]
  puts [format "%-18s %8d %8d %10.1f %10.1f %9.1f" $group $n8 $n4 $c $l $share]
}

# LEAKAGE OF THE OTHER CELLS
set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s*\(\"?([A-Za-z0-9_]+)\"?\)} $line -> cell]} continue
  if {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
    set cell_leak($cell) $value
    set cell ""
  }
}
close $channel
set logic_leak 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $name] || ![info exists cell_leak($name)]} continue
  set logic_leak [expr {$logic_leak + $cell_leak($name)}]
  incr logic_cells
}
puts [format "other standard cells: %d, leakage %.1f uW (typical Liberty)" $logic_cells [expr {$logic_leak / 1e6}]]
