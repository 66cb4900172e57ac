# SPARE CLUSTERS
# Each cluster is eleven gates and the four tie cells that hold their inputs,
# in three rows, each short enough to fit between two supply straps. Outputs
# stay open. Every tie drives at most eight pins, the kit's fanout limit.
set spare_rows {
  {flop_0 sg13g2_sdfrbpq_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 tie_low_0 sg13g2_tielo tie_high_0 sg13g2_tiehi}
  {flop_1 sg13g2_sdfrbpq_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inverter_0 sg13g2_inv_1 inverter_1 sg13g2_inv_1}
  {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buffer sg13g2_buf_4 tie_low_1 sg13g2_tielo tie_low_2 sg13g2_tielo}
}
set spare_ties {
  tie_low_0  {flop_0/D flop_0/SCD flop_0/SCE flop_0/CLK flop_1/D flop_1/SCD flop_1/SCE flop_1/CLK}
  tie_high_0 {flop_0/RESET_B flop_1/RESET_B nand2_0/A nand2_0/B nand2_1/A nand2_1/B}
  tie_low_1  {nor2_0/A nor2_0/B nor2_1/A nor2_1/B inverter_0/A inverter_1/A}
  tie_low_2  {mux2/A0 mux2/A1 mux2/S xor2/A xor2/B buffer/A}
}

# Cluster sites, in um from the core origin. The three channels get one
# cluster every 400 um along their centre lines, the right region a grid of
# three columns and four rows, and the corridor and the east edge one beside
# each group of port registers. A site that falls on a macro moves to the
# nearest free place.
set spare_sites {
  channel_a_0 320 1598   channel_a_1 720 1598   channel_a_2 1120 1598   channel_a_3 1520 1598
  channel_b_0 320 1217   channel_b_1 720 1217   channel_b_2 1120 1217   channel_b_3 1520 1217
  posting_0   320 408    posting_1   720 408    posting_2   1120 408    posting_3   1520 408
  right_0 1900 60     right_1 2350 60     right_2 2800 60
  right_3 1900 660    right_4 2350 660    right_5 2800 660
  right_6 1900 1260   right_7 2350 1260   right_8 2800 1260
  right_9 1900 1860   right_10 2350 1860  right_11 2800 1860
  east_ports 2990 1000
  corridor_posting 60 408   corridor_west_ports 60 920   corridor_ingest_0 60 1217
  corridor_ingest_1 60 1598   corridor_north_ports 60 1985
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite] getWidth]
set row_height [[[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite] getHeight]

# KEEP-OUTS
# Hard blockages cover the macro halos and the strips between the macro
# rows. The spares also stay 1 um clear of every TopMetal1 strap, whose via
# stacks fill Metal2 to Metal5 at each rail.
set spare_blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strap_margin [expr {1 * $dbu}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend spare_blocked [list [expr {[$wire xMin] - $strap_margin}] [$wire yMin] \
                                  [expr {[$wire xMax] + $strap_margin}] [$wire yMax]]
    }
  }
}

# Row segments by height, as cut around the macros.
set spare_row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_row_width {row} {
  set width 0
  foreach {name master} $row {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set spare_width [tcl::mathfunc::max {*}[lmap row $spare_rows {spare_row_width $row}]]

proc spare_segment {y x0 x1} {
  if {![dict exists $::spare_row_segments $y]} {
    return ""
  }
  foreach segment [dict get $::spare_row_segments $y] {
    lassign $segment low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $segment
    }
  }
  return ""
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest place on the site grid, within 300 um, where every row of a
# cluster lies on a row segment, clear of every keep-out.
proc spare_place {target_x target_y} {
  global core site_width row_height spare_width dbu
  set reach [expr {300 * $dbu}]
  set height [expr {[llength $::spare_rows] * $row_height}]
  set base_row [expr {round(double($target_y - [$core yMin]) / $row_height)}]
  set base_site [expr {round(double($target_x - [$core xMin]) / $site_width)}]
  set best ""
  set best_distance $reach
  for {set step 0} {$step * $row_height < $best_distance} {incr step} {
    foreach row [lsort -unique [list [expr {$base_row - $step}] [expr {$base_row + $step}]]] {
      set y [expr {[$core yMin] + $row * $row_height}]
      for {set offset 0} {$offset * $site_width + $step * $row_height < $best_distance} {incr offset} {
        foreach site [lsort -unique [list [expr {$base_site - $offset}] [expr {$base_site + $offset}]]] {
          set x [expr {[$core xMin] + $site * $site_width}]
          set fits [spare_free $x $y [expr {$x + $spare_width}] [expr {$y + $height}]]
          for {set level 0} {$fits && $level < [llength $::spare_rows]} {incr level} {
            if {[spare_segment [expr {$y + $level * $row_height}] $x [expr {$x + $spare_width}]] eq ""} {
              set fits 0
            }
          }
          if {$fits} {
            set best [list $x $y]
            set best_distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            break
          }
        }
        if {$fits} break
      }
    }
  }
  return $best
}

# CLUSTERS
set spare_count 0
set spare_report [open $report_dir/spares.rpt w]
puts $spare_report [format "%-22s %10s %10s %10s" cluster "x (um)" "y (um)" "moved (um)"]
foreach {cluster site_x site_y} $spare_sites {
  set target_x [expr {[$core xMin] + round($site_x * $dbu)}]
  set target_y [expr {[$core yMin] + round($site_y * $dbu)}]
  set place [spare_place $target_x $target_y]
  if {$place eq ""} {
    error "no legal place for spare cluster $cluster within 300 um of ($site_x, $site_y)"
  }
  lassign $place x y

  set level 0
  foreach row $spare_rows {
    set row_y [expr {$y + $level * $row_height}]
    set orient [lindex [spare_segment $row_y $x [expr {$x + $spare_width}]] 2]
    set cell_x $x
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr spare_count
    }
    incr level
  }

  dict for {tie pins} $spare_ties {
    set tie_inst [$block findInst spare_${cluster}_$tie]
    set net [odb::dbNet_create $block spare_${cluster}_${tie}_net]
    [lindex [lmap iterm [$tie_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach pin $pins {
      lassign [split $pin /] name terminal
      [[$block findInst spare_${cluster}_$name] findITerm $terminal] connect $net
    }
  }

  puts $spare_report [format "%-22s %10.2f %10.2f %10.1f" $cluster [expr {double($x - [$core xMin]) / $dbu}] \
    [expr {double($y - [$core yMin]) / $dbu}] [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]]
}
puts $spare_report "[expr {[llength $spare_sites] / 3}] clusters, $spare_count cells"
close $spare_report
puts [read [open $report_dir/spares.rpt]]

# The supply pins are connected first, because global_connect skips a
# dont_touch cell.
global_connect

# DONT TOUCH
# The gates and ties are dont_touch, so that no repair resizes or removes
# them. The flops stay free, because a dont_touch flop stops the clock-tree
# builder (ODB-0370), and they have no other size to take.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
