source flow/common.tcl
source flow/edit.tcl
source eco/revc_wires.tcl
set edit_name revc

# START
set start_db [expr {[info exists ::env(REVC_START)] ? $::env(REVC_START) : "build/vpr_revb/final.odb"}]
read_three_corners
read_db $start_db
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "start $start_db"

source eco/revc_netlist.tcl

# START STATE
proc instance_state {inst} {
  return [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_instances [dict create]
foreach inst [$block getInsts] {
  dict set start_instances [$inst getName] [instance_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# EVENT COUNTERS
# Bit 0 of each counter loads nor(count[0], clear). The clear is the other
# input of that gate, and both it and the event must reach the counter's
# clock-gate enable, which ties each bit-0 flop to its counter.
set counters {
  0 DROPPED_FEATURES u_regs.count_value[48] dropped_feature
  1 SHORT_FEATURES   u_regs.count_value[32] short_feature
  2 REFUSED_INSERTS  u_regs.count_value[16] refused_insert
  3 EMPTY_KEYFRAMES  u_regs.count_value[0]  empty_keyframe
}
set counter_nets [dict create]
foreach {index name flop_name event_flop} $counters {
  set flop [inst_named $flop_name]
  set next [pin_net $flop D]
  set count [pin_net $flop Q]
  set gate [expect_master $next sg13g2_nor2_1 "$name bit 0"]
  set inputs [list [[pin_net $gate A] getName] [[pin_net $gate B] getName]]
  set position [lsearch -exact $inputs [$count getName]]
  if {$position < 0} {
    error "$name: [$gate getName] does not read [$count getName]"
  }
  set clear [net_named [lindex $inputs [expr {1 - $position}]]]
  set event [pin_net [inst_named $event_flop] Q]
  set enable [pin_net [inst_named "u_regs.g_counter\[$index\].u_counter_gate.u_cell"] GATE]
  set enable_cone [fanin_nets $enable 3]
  foreach {role net} [list clear $clear event $event] {
    if {[[buffered_source $net] getName] ni $enable_cone && [$net getName] ni $enable_cone} {
      error "$name: the $role [$net getName] does not reach counter $index's clock-gate enable"
    }
  }

  # The inverted clear, where the netlist has one, lets an AND of clear and
  # event be built from a NOR.
  set clear_source [buffered_source $clear]
  set clear_driver [driver_inst $clear_source]
  set not_clear [expr {[master_of $clear_driver] eq "sg13g2_inv_1" ? [[pin_net $clear_driver A] getName] : ""}]
  dict set counter_nets $name [dict create flop $flop_name next [$next getName] clear [$clear getName] \
    event [$event getName] not_clear $not_clear]
  puts [format "%-17s bit 0 %s, next %s, clear %s, event %s%s" $name $flop_name [$next getName] [$clear getName] \
    [$event getName] [expr {$not_clear eq "" ? "" : ", inverted clear $not_clear"}]]
}

# ID READ DATA
# The ID is the read value at address 0 in the decode state of a read, where
# the base's bit 0 is 1 and bit 1 is 0. Its select is built from three nets
# of the register unit's decoder: address zero, the decode state and the
# access's write flop, whose 0 makes it a read. The two gate nets are named as
# release 1.4's synthesis names them, and each is held to its function over
# the flops that feed it, so that a netlist that names them otherwise stops
# here. Bits 0 and 1 of the read value flip under the select.
set address_zero _09180_
set decode_state _09157_
set access_write [pin_net [inst_named idf_write] Q]
set address_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {pin_net [inst_named "u_regs.access_address\[$bit\]"] Q}]
set state_flops [lmap bit {0 1 2} {pin_net [inst_named "u_regs.state\[$bit\]"] Q}]
expect_function [net_named $address_zero] $address_flops {{bits} {expr {[lsearch $bits 1] < 0}}} "address zero"
# The decode state is 1 in the register unit's state encoding.
expect_function [net_named $decode_state] $state_flops {{bits} {expr {$bits eq {1 0 0}}}} "decode state"
foreach bit {0 1} {
  set read_next($bit) "u_regs.read_next\[$bit\]"
  set loaded [buffered_source [pin_net [inst_named "read_data\[$bit\]"] D]]
  if {[$loaded getName] ne [[net_named $read_next($bit)] getName]} {
    error "read_data\[$bit\]/D is loaded from [$loaded getName], not from $read_next($bit)"
  }
}

# SPARES
# Each gate used keeps its place. Its inputs leave the cluster's tie nets and
# its output, open until now, drives a new net.
set used_spares {}
proc use_spare {cluster gate inputs output} {
  global block used_spares
  set inst [inst_named spare_${cluster}_$gate]

  # Spares are dont_touch against every repair. Each is released for its
  # rewiring and held again after it.
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match sg13g2_tie* [master_of [driver_inst $tie]]]} {
      error "[$inst getName]/$pin is not on a tie net: it is in use already"
    }
    $iterm disconnect
    $iterm connect [net_named $net_name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName] drives [[$iterm getNet] getName]: it is in use already"
      }
      if {[$block findNet $output] ne "NULL"} {
        error "net $output exists already"
      }
      $iterm connect [odb::dbNet_create $block $output]
    }
  }
  $inst setDoNotTouch 1
  lappend used_spares [$inst getName]
  return $output
}
proc move_load {inst_name pin net_name} {
  set iterm [[inst_named $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_named $net_name]
}

# Cluster right_3 is the nearest to the register unit, and takes the ID
# change and the DROPPED_FEATURES multiplexer. Cluster right_6 is the next
# nearest and takes the other three counters, EMPTY_KEYFRAMES with its
# multiplexer, and the other two from its NAND, NOR, XOR and inverter gates.
# At clear high every form takes the event, because the base's next state of
# bit 0 is then 0. At clear low it keeps that next state.
#
# Until release 1.3 the two multiplexers were the other way round. On
# release 1.4's revision B the clock reaches u_regs.count_value[0] 0.56 ns
# after the event flop empty_keyframe at fast, and the short path through
# right_3's multiplexer missed hold by 0.216 ns (run 73). Through right_6's,
# about 400 um away, it held by +0.070 ns, and DROPPED_FEATURES through
# right_3's by +0.236 ns (run 74 on the same revision B).
#
# The changed nets get their guides on Metal3 and Metal4 alone. Their long
# runs are vertical, between the register unit and the second cluster or the
# read-data registers, and lie on Metal4, above every horizontal piece, so
# that a gate never sees a long run that its driver joins only higher up.
# With guides on Metal2 to Metal4, and on Metal2 to Metal5, four and two
# such nets broke the cumulative antenna rule (run 44).
set_routing_resources
set_routing_layers -signal Metal3-Metal4 -clock Metal4-Metal5
global_route -start_incremental

use_spare right_3 nand2_0 [list A $address_zero B $decode_state] revc_id_address_decode
use_spare right_3 nor2_0 [list A revc_id_address_decode B [$access_write getName]] revc_id_select
use_spare right_3 inverter_1 [list A $read_next(0)] revc_read_next_0_inverted
use_spare right_3 nor2_1 {A revc_read_next_0_inverted B revc_id_select} revc_read_next_0
use_spare right_3 xor2 [list A $read_next(1) B revc_id_select] revc_read_next_1
foreach bit {0 1} {
  foreach iterm [[net_named $read_next($bit)] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match spare_right_3_* [$inst getName]]} {
      $iterm disconnect
      $iterm connect [net_named revc_read_next_$bit]
    }
  }
}

proc counter {name field} {
  return [dict get $::counter_nets $name $field]
}
# The multiplexer takes the event net itself, unless that net reaches
# TopMetal1: revision C keeps revision B's TopMetal1 and TopVia1, so such a
# net keeps its wire and gains no load. The event then comes from the
# netlist's own inverter of it, through the cluster's spare inverter.
proc counter_event_input {cluster name} {
  set event [net_named [counter $name event]]
  if {![wire_on_layer $event TopMetal1]} {
    return [$event getName]
  }
  foreach iterm [$event getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [master_of $inst]]} {
      set inverted [output_net $inst]
      if {[wire_on_layer $inverted TopMetal1]} continue
      puts "$name: the event net [$event getName] reaches TopMetal1, so the event comes from [$inverted getName] through a spare inverter"
      return [use_spare $cluster inverter_0 [list A [$inverted getName]] revc_[string tolower $name]_event]
    }
  }
  error "$name: the event net [$event getName] reaches TopMetal1 and has no inverter load that does not"
}
proc counter_next_mux {cluster name} {
  set event [counter_event_input $cluster $name]
  set output [use_spare $cluster mux2 [list A0 [counter $name next] A1 $event S [counter $name clear]] \
                revc_[string tolower $name]_next_0]
  move_load [counter $name flop] D $output
}
proc counter_next_nand {cluster name} {
  set label revc_[string tolower $name]
  use_spare $cluster inverter_0 [list A [counter $name next]] ${label}_next_0_inverted
  use_spare $cluster nand2_0 [list A [counter $name clear] B [counter $name event]] ${label}_cleared_event
  set output [use_spare $cluster nand2_1 [list A ${label}_next_0_inverted B ${label}_cleared_event] ${label}_next_0]
  move_load [counter $name flop] D $output
}
proc counter_next_xor {cluster name} {
  set label revc_[string tolower $name]
  if {[counter $name not_clear] eq ""} {
    error "$name has no inverted clear for the NOR form"
  }
  use_spare $cluster inverter_1 [list A [counter $name event]] ${label}_event_inverted
  use_spare $cluster nor2_0 [list A [counter $name not_clear] B ${label}_event_inverted] ${label}_cleared_event
  set output [use_spare $cluster xor2 [list A [counter $name next] B ${label}_cleared_event] ${label}_next_0]
  move_load [counter $name flop] D $output
}
counter_next_mux right_6 EMPTY_KEYFRAMES
counter_next_mux right_3 DROPPED_FEATURES
# The NOR form needs an inverted clear in the netlist, which release 1.4's
# synthesis gives REFUSED_INSERTS. The counter that has one takes that form
# and the other the NAND form.
if {[counter SHORT_FEATURES not_clear] ne ""} {
  lassign {SHORT_FEATURES REFUSED_INSERTS} nor_counter nand_counter
} else {
  lassign {REFUSED_INSERTS SHORT_FEATURES} nor_counter nand_counter
}
counter_next_nand right_6 $nand_counter
counter_next_xor right_6 $nor_counter

# NOTHING ELSE CHANGES
# No cell is added, removed, resized or moved, and only the used spares and
# the loads moved to their outputs change connections.
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_instances $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $start_instances $name] ne [instance_state $inst]} {
    lappend cell_changes "changed $name"
  }
}
if {[llength $cell_changes] || [dict size $start_instances] != [llength [$block getInsts]]} {
  error "cells added, removed, resized or moved: [lrange $cell_changes 0 9]"
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
puts "[llength $used_spares] spares used, [llength $changed_nets] nets changed: [join $changed_nets {, }]"
# Cells other than the spares whose pins moved to another net.
set rewired_cells [dict create]
foreach name $changed_nets {
  set before [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}]
  set after [net_pins [net_named $name]]
  foreach pin [concat $before $after] {
    if {($pin in $before) != ($pin in $after) && [string first / $pin] > 0} {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![string match spare_* $cell]} {
        dict lappend rewired_cells [string map {\\ {}} $cell] [string range $pin [expr {[string last / $pin] + 1}] end]
      }
    }
  }
}
set channel [open $report_dir/revc_rewired_cells.rpt w]
puts $channel "cells other than spares with a pin on another net: [dict size $rewired_cells]"
dict for {cell pins} $rewired_cells {
  puts $channel "  $cell [lsort -unique $pins]"
}
close $channel
puts [read [open $report_dir/revc_rewired_cells.rpt]]

set channel [open $report_dir/revc_nets.txt w]
puts $channel [join [lmap name $changed_nets {string map {\\ {}} $name}] \n]
close $channel
set channel [open $report_dir/revc_used_spares.txt w]
puts $channel [join $used_spares \n]
close $channel

# DISTANCES
# For each spare used, the farthest pin that it now shares a net with,
# other spares aside.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channel [open $report_dir/revc_spares.rpt w]
puts $channel [format "%-28s %-16s %10s  %s" spare master "reach (um)" "farthest pin"]
foreach name $used_spares {
  set inst [inst_named $name]
  lassign [center $inst] x y
  set reach 0
  set farthest ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match spare_* [$other_inst getName]]} continue
      lassign [center $other_inst] other_x other_y
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        set reach $distance
        set farthest "[$other_inst getName]/[[$other getMTerm] getName]"
      }
    }
  }
  puts $channel [format "%-28s %-16s %10.1f  %s" $name [master_of $inst] $reach $farthest]
}
close $channel
puts [read [open $report_dir/revc_spares.rpt]]

# EARLY EQUIVALENCE
# The edited netlist against the resynthesized changed RTL, before any wire
# is drawn, at every flop that the spares' outputs reach. A port or a macro
# pin in that reach stops the stage, since the proof covers flops only.
set reached [dict create]
set queue [lmap name $used_spares {output_net [inst_named $name]}]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[llength [$net getBTerms]]} {
    error "the change reaches port [[lindex [$net getBTerms] 0] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_of $inst] eq "sg13g2_antennanp"} {
      # A diode drives nothing. Release 1.4's base put one (ANTENNA_46) on a
      # net that the change reaches.
      continue
    } elseif {[string match sg13g2_*df* [master_of $inst]]} {
      dict set reached [$inst getName] 1
    } elseif {[[$inst getMaster] isBlock]} {
      error "the change reaches macro pin [$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend queue [output_net $inst]
    }
  }
}
set channel [open $build_dir/revc_points.txt w]
puts $channel [join [lmap name [dict keys $reached] {string map {\\ {}} $name}] \n]
close $channel
puts "the change reaches [dict size $reached] flops: [join [dict keys $reached] {, }]"

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build_dir/revc_edit.v
if {[catch {exec env POINTS=$build_dir/revc_points.txt GOLD=$build_dir/synth.v GATE=$build_dir/revc_edit.v \
              REPORT=$report_dir/revc_equiv.rpt yosys -q -c eco/revc_equiv.tcl -l $build_dir/logs/revc_equiv.log} message]} {
  error "the edited netlist is not equivalent to $build_dir/synth.v, see $report_dir/revc_equiv.rpt: $message"
}
puts [read [open $report_dir/revc_equiv.rpt]]


# ROUTING
# The changed nets lose their wires, and so does each unchanged net with
# metal on Metal1 or Metal2 over a used spare (a free net), which is routed
# again with them: the router reaches a spare's pins through Via1 from
# Metal2, and a wire left there, fixed or kept without guides, can take the
# new net's pin access without a router marker (eco/revc_wires.tcl, SPARE
# CROSSINGS). A free net keeps its pins, so one of them is taken off and put
# back, which marks the net for the incremental global route. No net that
# reaches TopMetal1 is routed again. TopMetal1, TopVia1 and the fill stay as
# drawn.
set free_nets [nets_over_cells $used_spares $changed_nets]
set channel [open $report_dir/revc_free_nets.txt w]
puts $channel [join [lmap name $free_nets {string map {\\ {}} $name}] \n]
close $channel
puts "[llength $free_nets] unchanged nets over a used spare routed again: [join $free_nets {, }]"
set top_nets [lmap name [concat $changed_nets $free_nets] {
  expr {[wire_on_layer [net_named $name] TopMetal1] ? $name : [continue]}
}]
if {[llength $top_nets]} {
  error "nets to be routed again reach TopMetal1, which revision C keeps as revision B's: [join $top_nets {, }]"
}
foreach name $free_nets {
  set net [net_named $name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
foreach name [concat $changed_nets $free_nets] {
  set net [net_named $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/revc_congestion.rpt

# The detailed router stays on Metal2 to Metal4 too. It took Metal5 for short
# hops around the supply via stacks under a strap (run 44), which left a long
# Metal4 piece on a gate that reached its driver only through Metal5, against
# the cumulative antenna rule. With Metal4 on top, each net is whole once
# Metal4 is drawn. The router stops at any guide above its range (DRT-0155)
# and at a net whose guides do not join up (DRT-0218), so the unchanged nets
# lose their guides, which only the first route needed. Their wires stay.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set changed_lookup [dict create]
foreach name [concat $changed_nets $free_nets] {
  dict set changed_lookup $name 1
}

# The global router still gives the changed nets a few Metal5 guides, which
# move down to Metal3 where they run horizontally and to Metal4 otherwise.
set dropped_guides 0
set moved_guides 0
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal4] getRoutingLevel]
foreach net [$block getNets] {
  if {![dict exists $changed_lookup [$net getName]]} {
    incr dropped_guides [llength [$net getGuides]]
    $net clearGuides
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] <= $top_level} continue
    set box [$guide getBox]
    lassign [expr {[$box dx] > [$box dy] ? {Metal3 Metal4} : {Metal4 Metal3}}] layer via_layer
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr moved_guides
  }
}
puts "$dropped_guides guides dropped from unchanged nets, $moved_guides moved down to Metal4 or Metal3 on changed nets"

# The unchanged nets are FIXED while the router runs. Routed, they are the
# router's to rip up and route again where a changed net meets them: on
# release 1.4's revision B it did so to 45 unchanged nets, clock nets among
# them, and left two of them (net11091 and net13938) with a long Metal4 piece
# that reached its driver only through Metal5, against the cumulative antenna
# rule (run 71). The router reads a wire's type from its paths, so each
# unchanged wire is written again with FIXED paths, then with its own paths
# after the route, and must come back word for word.

set fixed_wires [fix_wires [dict keys $changed_lookup]]
puts "[dict size $fixed_wires] unchanged wires fixed for the route"

detailed_route -output_drc $report_dir/revc_route_drc.rpt -or_seed 1 -verbose 1
set markers [count_markers $report_dir/revc_route_drc.rpt]

set moved_wires [restore_wires $fixed_wires]
if {[llength $moved_wires]} {
  error "[llength $moved_wires] unchanged wires are not as drawn after the route: [lrange $moved_wires 0 9]"
}
puts "[dict size $fixed_wires] unchanged wires as drawn after the route"

# The router's own check reported no marker on run 75's short, so the metal
# of the changed and free nets is held against every other net's here.
set shorts [wire_shorts [dict keys $changed_lookup]]
set channel [open $report_dir/revc_shorts.rpt w]
puts $channel "metal of the changed and free nets touching another net's: [llength $shorts]"
foreach short $shorts {
  lassign $short net other layer x y
  puts $channel [format "  %s %s %s (%.3f, %.3f) um" $net $other $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
puts [read [open $report_dir/revc_shorts.rpt]]
set antenna_nets [check_antennas -report_file $report_dir/revc_antenna.rpt]
global_connect
save_stage revc_route

set channel [open $report_dir/revc_figures.tcl w]
puts $channel "# Written by eco/revc.tcl for eco/revc_final.tcl."
puts $channel [list set used_spares $used_spares]
puts $channel [list set changed_nets $changed_nets]
puts $channel [list set route_markers $markers]
close $channel
if {$markers ne "-" && $markers > 0} {
  error "$markers router markers left, see $report_dir/revc_route_drc.rpt"
}
if {[llength $shorts]} {
  error "[llength $shorts] shorts between a changed or free net and another net, see $report_dir/revc_shorts.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule, see $report_dir/revc_antenna.rpt"
}
