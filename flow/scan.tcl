source flow/common.tcl

open_stage place
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# The clock of each scan flop is traced back through buffers and clock gates
# to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "[$inst getName]: clock passes through [$cell getName] ($master)"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The spare flops stay off the chains, with their scan pins on their ties.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
  dict lappend domain_flops [clock_port $inst] $inst
}
puts "$spare_flops spare flops left out of the chains"
foreach domain [dict keys $domain_flops] {
  if {$domain ni {clk rclk}} {
    error "[llength [dict get $domain_flops $domain]] scan flops clocked from port $domain"
  }
  puts "$domain: [llength [dict get $domain_flops $domain]] scan flops"
}

# SYNCHRONIZERS
# The first stage of every vpr_sync and vpr_reset_sync must feed nothing but
# its second stage, scan data included, so the pair is stitched as one unit.
set second_stage [dict create]
foreach inst $flops {
  if {![string match *.first_stage [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
      || [[lindex $loads 0] getInst] ni $flops} {
    error "[$inst getName] drives more than the D pin of its second stage"
  }
  dict set second_stage $inst [[lindex $loads 0] getInst]
}
puts "[dict size $second_stage] synchronizers"

# CHAIN ORDER
# Every chain starts and ends at the scan pins, which sit together on the south
# edge. A domain's flops are sorted by angle around its pins and cut into
# sectors of equal count. Each chain runs outward through the first half of
# its sector and back through the second, in 20 um bands of distance from the
# pins, taking each band in alternate directions.
proc pin_centre {names} {
  set x 0
  set y 0
  foreach name $names {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc band_walk {units outward} {
  set band [expr {20 * $::dbu}]
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set direction -increasing
  foreach key $keys {
    foreach unit [lsort -real $direction -index 0 [dict get $bands $key]] {
      lappend order {*}[lindex $unit 3]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc order_chains {flops second_stage pins count} {
  lassign [pin_centre $pins] pin_x pin_y
  set followers [dict values $second_stage]
  set units {}
  foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    set dx [expr {double($x - $pin_x)}]
    set dy [expr {double($y - $pin_y)}]
    lappend units [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] [llength $members] $members]
  }
  set units [lsort -real -index 0 $units]
  set total [llength $flops]

  set chains {}
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set sector {}
    set size 0
    set end [expr {round(double($chain + 1) * $total / $count)}]
    while {[llength $units] && $taken < $end} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend sector $unit
      incr size [lindex $unit 2]
      incr taken [lindex $unit 2]
    }
    set half 0
    set split 0
    foreach unit $sector {
      if {2 * $half >= $size} break
      incr half [lindex $unit 2]
      incr split
    }
    lappend chains [concat [band_walk [lrange $sector 0 [expr {$split - 1}]] 1] \
                           [band_walk [lrange $sector $split end] 0]]
  }
  return $chains
}

set clk_pins {}
for {set index 0} {$index < 8} {incr index} {
  lappend clk_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set chains [order_chains [dict get $domain_flops clk] $second_stage $clk_pins 8]
lappend chains {*}[order_chains [dict get $domain_flops rclk] $second_stage {scan_in[8] scan_out[8]} 1]

set chain_limit 730
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    error "a chain of [llength $chain] flops is longer than $chain_limit"
  }
}

# SCAN ENABLE
# The fanout tree that placement built for the clock gates' test enables is
# taken out, so that one new tree serves them and every scan flop.
set scan_en [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set pending [list $scan_en]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend enable_buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
# remove_buffers strips every buffer of the design when a name matches
# nothing, so the count is checked.
proc buffer_count {} {
  llength [lmap inst [$::block getInsts] {expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? 1 : [continue]}}]
}
if {[llength $enable_buffers]} {
  set before [buffer_count]
  remove_buffers {*}$enable_buffers
  if {$before - [buffer_count] != [llength $enable_buffers]} {
    error "removing the [llength $enable_buffers] scan_en buffers took [expr {$before - [buffer_count]}]"
  }
}
set scan_en [[$block findBTerm scan_en] getNet]

# STITCHING
set old_nets {}
foreach inst $flops {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  [$inst findITerm SCE] connect $scan_en
}

# A hop longer than 100 um gets a buffer beside the flop that drives it, so
# the flop's functional output net stays short. Without it, a row register
# whose chain turned towards the posting channel carried 900 um of scan wire
# into its popcount cycle.
set hop_limit [expr {100 * $dbu}]
set hop_buffers 0
set chain_index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set previous_inst ""
  foreach inst $chain {
    set scan_data $previous
    if {$previous_inst ne ""} {
      lassign [$previous_inst getLocation] from_x from_y
      lassign [$inst getLocation] to_x to_y
      if {abs($to_x - $from_x) + abs($to_y - $from_y) > $hop_limit} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_hop_buffer_$hop_buffers]
        set scan_data [odb::dbNet_create $block scan_hop_net_$hop_buffers]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $scan_data
        $buffer setLocation $from_x $from_y
        $buffer setPlacementStatus PLACED
        incr hop_buffers
      }
    }
    [$inst findITerm SCD] connect $scan_data
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    set previous_inst $inst
  }

  # The constant's output buffer now drives the port from the last flop.
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain_index\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  lappend old_nets [$input getNet]
  $input disconnect
  $input connect $previous
  lassign [pin_centre [list "scan_out\[$chain_index\]"]] x y
  $buffer setLocation $x [[$block getCoreArea] yMin]
  incr chain_index
}

# PORT BUFFERS
proc buffer_input {port master name} {
  set net [[$::block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $::block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [pin_centre [list $port]] x y
  $buffer setLocation $x [[$::block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
for {set index 0} {$index < 9} {incr index} {
  buffer_input "scan_in\[$index\]" sg13g2_buf_2 scan_in_$index
}
buffer_input scan_en sg13g2_buf_4 scan_en

# UNLOADED TIES
set removed 0
# Sorted by name, because object handles sort by address, which changes from
# run to run.
foreach net_name [lsort -unique [lmap net $old_nets {$net getName}]] {
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
puts "$removed tie cells removed, $hop_buffers scan hops buffered"

# ELECTRICAL REPAIR
# As in placement, scan_en and scan_mode are released from case analysis for
# the repair, so their trees are buffered to the fanout limit of 8.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# REPORTS
require_constrained $report_dir/scan_setup.rpt
estimate_parasitics -placement
report_cell_classes $report_dir/scan_cells.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/scan_electrical.rpt

# The chain list gives every flop in shift order, and the shift simulation
# takes each chain's length from it.
set report [open $report_dir/scan_chains.rpt w]
set list [open $build_dir/scan_chains.txt w]
puts $report [format "%-5s %-6s %6s %9s  %-40s %s" chain domain length "wire (mm)" "first flop" "last flop"]
set chain_index 0
foreach chain $chains {
  set domain [expr {$chain_index < 8 ? "clk" : "rclk"}]
  lassign [pin_centre [list "scan_in\[$chain_index\]"]] last_x last_y
  set wire 0
  set position 0
  foreach inst $chain {
    lassign [$inst getLocation] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    puts $list "$chain_index $domain $position [$inst getName]"
    incr position
  }
  lassign [pin_centre [list "scan_out\[$chain_index\]"]] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
  puts $report [format "%-5d %-6s %6d %9.1f  %-40s %s" $chain_index $domain [llength $chain] \
    [expr {double($wire) / $dbu / 1000}] [string map {\\ ""} [[lindex $chain 0] getName]] \
    [string map {\\ ""} [[lindex $chain end] getName]]]
  incr chain_index
}
close $report
close $list
puts [read [open $report_dir/scan_chains.rpt]]

save_stage scan
