source flow/common.tcl
source flow/edit.tcl
source flow/antenna.tcl

# MACRO INPUT DIODES
# On a routed database: every macro input whose route below the level at
# which it joins diffusion would carry the pin's gate over the kit's
# cumulative ratio, by the pin's own LEF figures (flow/antenna.tcl), gets an
# sg13g2_antennanp beside the pin. A diode already on the net counts as
# diffusion at the level where its piece of the net joins the pin's, so a pin
# that a diode already protects is under the ratio and left alone, and a pin
# whose diode joins only above the long run gets one of its own. The diodes
# are placed and routed as one incremental edit, like the repair round's,
# and every pin looked at must be under the ratio after the edit.

# The macro inputs over the limit, among the nets given (all when none are).
proc macro_inputs_over {routes {nets {}}} {
  set over {}
  foreach route $routes {
    if {[dict get $route ratio] <= $::antenna_ratio_limit} continue
    if {[llength $nets] && [dict get $route net] ni $nets} continue
    lappend over $route
  }
  return $over
}

# A diode beside the pin, on the pin's net, left to legalization.
proc place_macro_diode {route name} {
  set block [ord::get_db_block]
  lassign [split [dict get $route pin] /] inst_name pin_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect [$pin getNet]
  lassign [$pin getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

proc write_macro_diode_report {report title over after} {
  set channel [open $report w]
  puts $channel $title
  puts $channel "[llength $over] macro inputs over the cumulative ratio of $::antenna_ratio_limit by their LEF figures"
  puts $channel [format "%-22s %s" diode [format_route_header]]
  foreach entry $over {
    lassign $entry route diode
    puts $channel [format "%-22s %s" $diode [format_route $route]]
  }
  if {[llength $after]} {
    puts $channel "\nthe same pins after the edit"
    puts $channel [format_route_header]
    foreach route $after {
      puts $channel [format_route $route]
    }
  }
  close $channel
  puts [read [open $report]]
}

# A net's wire as text, to tell a rerouted net from one left as it was.
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 { lappend text $opcode [[$decoder getLayer] getName] }
      4 { lappend text [$decoder getPoint] }
      5 { lappend text [$decoder getPoint_ext] }
      6 { lappend text [[$decoder getVia] getName] }
      7 { lappend text [[$decoder getTechVia] getName] }
      default { lappend text $opcode }
    }
  }
  return $text
}

# STAGE
# The base runs it on its detailed route, before the repair round, and writes
# macro_diodes.odb, and again after the ECO stage (eco_diodes.odb), since the
# repair round and the ECO stage reroute nets. Revision B runs it on its
# rerouted database and after its ECO stage, with MACRO_DIODES_REFERENCE set
# to the base's final database: only macro inputs whose net was rerouted, or
# is new, are looked at, and its diodes take its own names.
set start_db [expr {[info exists ::env(MACRO_DIODES_START)] ? $::env(MACRO_DIODES_START) : "$build_dir/route.odb"}]
set output_stage [expr {[info exists ::env(MACRO_DIODES_OUTPUT)] ? $::env(MACRO_DIODES_OUTPUT) : "macro_diodes"}]
set diode_prefix [expr {[info exists ::env(MACRO_DIODES_PREFIX)] ? $::env(MACRO_DIODES_PREFIX) : "macro_diode_"}]
set reference_db [expr {[info exists ::env(MACRO_DIODES_REFERENCE)] ? $::env(MACRO_DIODES_REFERENCE) : ""}]
set edit_name $output_stage

# The reference's wire of each macro input net.
set reference_wires [dict create]
if {$reference_db ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $reference_db
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        dict set reference_wires [$net getName] [wire_text $net]
      }
    }
  }
  odb::dbDatabase_destroy $reference
}

read_libraries
read_db $start_db
set_parasitics
set_flow_dont_use
set_routing_resources
set block [ord::get_db_block]
file delete -force $report_dir/${output_stage}_drc.rpt
puts "start $start_db[expr {$reference_db ne "" ? ", nets rerouted since $reference_db" : ""}]"

# The macro inputs to look at: every one, or with a reference those whose
# net was rerouted since it, or is new.
proc nets_to_check {routes} {
  global reference_db reference_wires block
  if {$reference_db eq ""} {
    return {}
  }
  set nets {}
  foreach route $routes {
    set name [dict get $route net]
    if {![dict exists $reference_wires $name] || [dict get $reference_wires $name] ne [wire_text [$block findNet $name]]} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

# Each round puts a diode beside every pin over the ratio and routes them as
# one edit. The edit's reroute can move another macro input's net (on run 74's
# grade it lifted u_leaf_mem2/A_DIN[43] over 200), so the pins are looked at
# again on the new routes, up to three rounds.
set round_limit 3
set markers -
set count 0
set entries {}
set reported_nets 0
for {set round 1} {1} {incr round} {
  set routes [macro_input_routes]
  set nets [nets_to_check $routes]
  if {$reference_db ne "" && !$reported_nets} {
    puts "[llength $nets] macro input nets rerouted or new: [join $nets { }]"
    set reported_nets 1
  }
  set over [expr {$reference_db ne "" && ![llength $nets] ? {} : [macro_inputs_over $routes $nets]}]
  if {![llength $over] || $round > $round_limit} break
  start_edit
  foreach route $over {
    set diode $diode_prefix$count
    place_macro_diode $route $diode
    incr count
    lappend entries [list $route $diode]
  }
  finish_edit
  puts "round $round: [llength $over] macro input diodes placed, router markers after the reroute: $markers"
  # The stages after this one count their own router markers, so the reroute
  # must leave none.
  if {$markers ne "-" && $markers > 0} {
    save_stage ${output_stage}_markers
    error "the reroute left $markers router markers, see $report_dir/${output_stage}_drc.rpt"
  }
}
puts "$count macro input diodes placed in [expr {$round - 1}] rounds"

# The protected pins on the last routes.
set placed [lmap entry $entries {dict get [lindex $entry 0] pin}]
set after [lmap route $routes {expr {[dict get $route pin] in $placed ? $route : [continue]}}]
write_macro_diode_report $report_dir/$output_stage.rpt "macro input diodes on [file normalize $start_db]" $entries $after
if {[llength $over]} {
  save_stage ${output_stage}_over
  error "[llength $over] macro inputs still over the ratio after $round_limit rounds: [join [lmap route $over {dict get $route pin}] { }]"
}
save_stage $output_stage
