source flow/common.tcl

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design vpr
set_flow_dont_use
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# SYNTHESIS BUFFERS
# Buffers that touch a port are kept: removing them drops the output ports that
# share a net with another port or a constant.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers]} {
  remove_buffers {*}[get_cells $synthesis_buffers]
}

# MACRO GROUPS
proc find_macros {master_pattern name_pattern count} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [regexp $name_pattern [$inst getName] -> index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count macros $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set node_macros [find_macros RM_IHPSG13_1P_256x64_* {^u_node_mem([0-3])\.} 4]
set leaf_macros [find_macros RM_IHPSG13_1P_1024x64_* {^u_leaf_mem([0-3])\.} 4]
set post_macros [find_macros RM_IHPSG13_1P_1024x64_* {^u_post_mem([0-3])\.} 4]
set count_macro [find_macros RM_IHPSG13_1P_1024x16_* {^u_count_mem()\.} 1]
set list_macro [find_macros RM_IHPSG13_1P_512x16_* {^u_list_mem()\.} 1]
set index_macro [find_macros RM_IHPSG13_1P_1024x32_* {^u_index_mem()\.} 1]
set score_macro [find_macros RM_IHPSG13_2P_256x16_* {^u_score_mem()\.} 1]

proc width_of {inst} {
  return [[$inst getMaster] getWidth]
}
proc height_of {inst} {
  return [[$inst getMaster] getHeight]
}

# OUTLINE
# The macros stack on the west side from the bottom edge. The posting group
# is two rows around its channel. Above it, node and leaf slices k share one
# channel: channel B (slices 2 and 3) between leaf 2-3 and node 2-3, channel A
# (slices 0 and 1) between node 0-1 and leaf 0-1, with the two node rows back
# to back. Every figure is in database units.
set corridor [um 120]
set column_gap [um 30]
set edge_gap [um 10]
set group_gap [um 10]
set node_gap [um 6]
set post_channel [um 120]
set feature_channel [um 128]
set post_height [height_of [lindex $post_macros 0]]
set leaf_height [height_of [lindex $leaf_macros 0]]
set node_height [height_of [lindex $node_macros 0]]

set row_height [[[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite] getHeight]
proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
# The global router's cells are 7.2 um squares from the die origin. Where a
# macro's pin edge lay within 0.6 um of a cell boundary, the cell holding the
# pins was almost all macro, had no vertical capacity, and overflowed. Each
# row is therefore put on the row boundary, of the next two, whose pin edge
# lies nearest the middle of a routing cell.
set margin_y [expr {3 * $row_height}]
set routing_cell [um 7.2]
proc pin_aligned {y height orientation} {
  global margin_y routing_cell row_height
  set best ""
  foreach candidate [list $y [expr {$y + $row_height}]] {
    set edge [expr {$margin_y + $candidate + ($orientation eq "MX" ? $height : 0)}]
    set error [expr {abs($edge % $routing_cell - $routing_cell / 2)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}
set post_y [snap $edge_gap $row_height]
set leaf_low_y [pin_aligned [snap [expr {$post_y + 2 * $post_height + $post_channel + $group_gap}] $row_height] $leaf_height MX]
set node_low_y [pin_aligned [snap [expr {$leaf_low_y + $leaf_height + $feature_channel}] $row_height] $node_height R0]
set node_high_y [pin_aligned [snap [expr {$node_low_y + $node_height + $node_gap}] $row_height] $node_height MX]
set leaf_high_y [pin_aligned [snap [expr {$node_high_y + $node_height + $feature_channel}] $row_height] $leaf_height R0]
set stack_height [expr {$leaf_high_y + $leaf_height}]
set right_x [expr {$corridor + 2 * [width_of [lindex $node_macros 0]] + $column_gap}]
set stack_width [expr {$right_x + $column_gap + [width_of $index_macro] + $column_gap + [width_of $score_macro] + $edge_gap}]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set area [expr {double([width_of $inst]) * [height_of $inst] / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
set utilization 0.56
set aspect 1.5
set area_height [um [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]]

# The outline was frozen with the RTL at 533 rows, the 56% utilization of the
# frozen RTL's synthesized cells and macros. The macro stack must fit under it.
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [$site getWidth]
set core_rows 533
set core_height [expr {$core_rows * $row_height}]
if {$stack_height > $core_height || $stack_width > $core_height * $aspect} {
  error "the macro stack ([expr {$stack_height / $dbu}] um) does not fit the frozen outline"
}

# The die is exactly 3:2. Its margins are whole sites and rows, so the cells'
# pins fall on the routing tracks.
set margin_x [expr {32 * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$die_height * 3 / 2}]
set core_width [expr {($die_width - 2 * $margin_x) / $site_width * $site_width}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
                   [expr {double($margin_x + $core_width) / $dbu}] [expr {double($margin_y + $core_height) / $dbu}]]

# TRACKS
# The kit's standard cells put their pins on a 0.48 um grid across and
# 0.42 um up, from the cell origin, on every layer up to Metal5. The core
# margins are whole multiples of both pitches, so the tracks start at the die
# origin and cover the margins too, which the global router needs.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# MACRO PLACEMENT
set core_x $margin_x
set core_y $margin_y
proc place {inst x y orientation} {
  global core_x core_y site_width row_height dbu
  set x [expr {$core_x + [snap $x $site_width]}]
  set y [expr {$core_y + [snap $y $row_height]}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Macro k of a kind holds bits [64k+63:64k], with even k on the west. A row
# below its channel is mirrored so that its pins face up, and a row above it
# is unflipped.
proc place_row {macros y orientation} {
  global corridor column_gap
  set width [width_of [lindex $macros 0]]
  foreach inst $macros index {0 1} {
    place $inst [expr {$corridor + $index * ($width + $column_gap)}] $y $orientation
  }
}
place_row [lrange $post_macros 0 1] $post_y MX
place_row [lrange $post_macros 2 3] [expr {$post_y + $post_height + $post_channel}] R0
place_row [lrange $leaf_macros 2 3] $leaf_low_y MX
place_row [lrange $node_macros 2 3] $node_low_y R0
place_row [lrange $node_macros 0 1] $node_high_y MX
place_row [lrange $leaf_macros 0 1] $leaf_high_y R0

# The count memory faces channel A's mouth from above and the list memory
# channel B's from below, and the index memory sits over the posting
# channel's mouth. The score memory is at the east edge, just above the
# candidate pins.
set channel_a_top [expr {[[[lindex $leaf_macros 0] getBBox] yMin] - $core_y}]
set channel_b_bottom [expr {[[[lindex $leaf_macros 2] getBBox] yMax] - $core_y}]
set post_high_bottom [expr {[[[lindex $post_macros 2] getBBox] yMin] - $core_y}]
set right_macro_x [expr {$right_x + $column_gap}]
place $count_macro $right_macro_x $channel_a_top R0
place $list_macro $right_macro_x [expr {$channel_b_bottom - [height_of $list_macro]}] MX
place $index_macro $right_macro_x $post_high_bottom R0
set score_x [expr {($core_width - $edge_gap - [width_of $score_macro]) / $site_width * $site_width}]
place $score_macro $score_x [expr {$core_height / 2 + [um 50]}] R0

# Rows stop short of every macro, so the Metal1 rails that follow them never
# cross a macro's Metal1 obstruction.
cut_rows -halo_width_x 2 -halo_width_y 2

# PLACEMENT BLOCKAGES
proc block_area {x0 y0 x1 y1 {max_density ""}} {
  global core_x core_y dbu
  set region [list [expr {double($core_x + $x0) / $dbu}] [expr {double($core_y + $y0) / $dbu}] \
                   [expr {double($core_x + $x1) / $dbu}] [expr {double($core_y + $y1) / $dbu}]]
  if {$max_density eq ""} {
    create_blockage -region $region
  } else {
    create_blockage -region $region -max_density $max_density
  }
}

# West of the right region, cells go only into the three channels. The
# strips between groups and along the edges and the gaps between macro columns
# are too narrow for logic and are kept for wiring and power.
set channels {}
foreach {below above} [list [lindex $post_macros 0] [lindex $post_macros 2] [lindex $leaf_macros 2] [lindex $node_macros 2] \
                            [lindex $node_macros 0] [lindex $leaf_macros 0]] {
  lappend channels [expr {[[$below getBBox] yMax] - $core_y}] [expr {[[$above getBBox] yMin] - $core_y}]
}
set bottom 0
foreach {channel_bottom channel_top} [concat $channels [list $core_height $core_height]] {
  if {$channel_bottom > $bottom} {
    block_area $corridor $bottom $right_x $channel_bottom
  }
  set bottom $channel_top
}

# Every macro gets a halo on all sides.
set macro_halo [um 4]
foreach inst [concat $node_macros $leaf_macros $post_macros $count_macro $list_macro $index_macro $score_macro] {
  set box [$inst getBBox]
  block_area [expr {[$box xMin] - $core_x - $macro_halo}] [expr {[$box yMin] - $core_y - $macro_halo}] \
             [expr {[$box xMax] - $core_x + $macro_halo}] [expr {[$box yMax] - $core_y + $macro_halo}]
}

# The west corridor is kept at low density, so that the repeaters of the
# feature stream's west pins in revision B find room there. The global placer
# behaves as if a partial blockage were filled to 100 minus its maximum density
# before its own 70% target applies. A maximum of 40 left the corridor empty,
# and 60 leaves room for about 30% of cells.
set corridor_density 60
block_area 0 0 $corridor $core_height $corridor_density

# PINS
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc die_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# The feature stream enters over the west corridor, clear of the node macros,
# in the feature extractor's order from west to east. The pins are spread
# evenly over the Metal2 tracks from 10 to 115 um.
set feature_order {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend feature_order "feat_data\[$bit\]"
}
lappend feature_order feat_last feat_mode feat_valid feat_ready
set track [um 0.48]
set first_track [expr {int(ceil(double([um 10]) / $track))}]
set last_track [expr {int(floor(double([um 115]) / $track))}]
set gaps [expr {[llength $feature_order] - 1}]
for {set index 0} {$index < [llength $feature_order]} {incr index} {
  set x [expr {$core_x + ($first_track + round(double($index) * ($last_track - $first_track) / $gaps)) * $track}]
  place_pin -pin_name [lindex $feature_order $index] -layer Metal2 -pin_size {0.3 0.6} -force_to_die_boundary \
    -location [list [die_um $x] [die_um $die_height]]
}

# The candidate stream leaves at the middle of the east edge, below the score memory.
set candidate_ports [port_names {cand_*}]
set middle [expr {$core_y + $core_height / 2}]
set_io_pin_constraint -pin_names $candidate_ports \
  -region right:[die_um [expr {$middle - [um 40]}]]-[die_um [expr {$middle + [um 40]}]]

# Clocks, resets, register port and scan use the south edge of the right
# region, since the posting macros leave no room for wiring along the edge
# further west. clk takes the end nearest the middle.
set south_start [expr {$core_x + $right_x}]
place_pin -pin_name clk -layer Metal2 -pin_size {0.3 0.6} -force_to_die_boundary \
  -location [list [die_um [expr {$south_start + $column_gap / 2}]] 0]
set south_ports [port_names {rclk rst_n rrst_n reg_* scan_*}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[die_um [expr {$south_start + $column_gap}]]-[die_um [expr {$core_x + $core_width - $edge_gap}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# REPORT
set channel [open $report_dir/floorplan.rpt w]
puts $channel [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [die_um $die_width] [die_um $die_height] [die_um $core_width] [die_um $core_height] [die_um $core_x] [die_um $core_y]]
puts $channel [format "standard cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]
puts $channel [format "core height %d rows, macro stack %.2f um, for 56%% utilization %.2f um" \
  $core_rows [die_um $stack_height] [die_um $area_height]]
puts $channel [format "die area %.0f um2" [expr {[die_um $die_width] * [die_um $die_height]}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [concat $node_macros $leaf_macros $post_macros $count_macro $list_macro $index_macro $score_macro]] {
  set box [$inst getBBox]
  puts $channel [format "%-36s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [die_um [$box xMin]] [die_um [$box yMin]] [die_um [$box xMax]] [die_um [$box yMax]]]
}
close $channel
puts [read [open $report_dir/floorplan.rpt]]

save_stage floorplan
