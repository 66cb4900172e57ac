source flow/common.tcl
source scripts/net_figures.tcl

# INPUTS
foreach name {GR_DB ROUTE_DB REPORT} {
  if {![info exists ::env($name)]} {
    error "readback_paths: $name is not set"
  }
}
foreach name {GR_DB ROUTE_DB} {
  if {![file readable $::env($name)]} {
    error "readback_paths: $name ($::env($name)) cannot be read"
  }
}
set endpoint_pattern [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : "u_quantizer.channel_rdata*/D"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set work_dir [file rootname $::env(REPORT)]_work
file mkdir $work_dir
set session [expr {[info exists ::env(READBACK_SESSION)] ? $::env(READBACK_SESSION) : "global_route"}]
if {$session ne "routed"} {
  file delete -force $::env(REPORT)
}

# LIBRARIES AND DATABASE
proc read_timing_libraries {} {
  global macro_masters
  if {[catch read_libraries message]} {
    error "readback_paths: the timing libraries cannot be read: $message"
  }
  foreach cell [list sg13g2_sdfrbpq_1 sg13g2_buf_1 {*}$macro_masters] {
    if {[get_lib_cells -quiet */$cell] eq ""} {
      error "readback_paths: no Liberty cell $cell after reading the libraries"
    }
  }
}

proc open_database {name} {
  if {[catch {read_db $::env($name)} message]} {
    error "readback_paths: $name ($::env($name)) cannot be read: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "readback_paths: $name ($::env($name)) holds no block"
  }
}

proc endpoint_pins {} {
  global endpoint_pattern
  set pins [get_pins -quiet $endpoint_pattern]
  if {$pins eq ""} {
    error "readback_paths: no pin matches the endpoint pattern $endpoint_pattern"
  }
  return $pins
}

# Report text of a command, from the timer's report or the logger. An error
# ends the capture first, so that its message is not swallowed with it.
proc captured {kind command} {
  if {$kind eq "report"} {
    sta::redirect_string_begin
  } else {
    utl::redirectStringBegin
  }
  set failed [catch {uplevel 1 $command} message]
  set text [expr {$kind eq "report" ? [sta::redirect_string_end] : [utl::redirectStringEnd]}]
  if {$failed} {
    error "readback_paths: $command: $message"
  }
  return $text
}

# PATH STAGES
# The figures of a path end are read before any pin property, because a
# property query can update the timing and leave the path end dangling.
proc path_end_values {path_end} {
  set points [lmap point [sta::path_end_property $path_end points] {
    list [get_full_name [$point pin]] [$point edge] [expr {[$point arrival] * 1e9}]
  }]
  return [dict create points $points \
    slack [expr {[$path_end slack] * 1e9}] \
    arrival [expr {[$path_end data_arrival_time] * 1e9}] \
    required [expr {[$path_end data_required_time] * 1e9}] \
    capture_latency [expr {[$path_end target_clk_delay] * 1e9}] \
    setup [expr {[$path_end margin] * 1e9}]]
}

# A stage is one driver output and the load pin that the path takes next. The
# launch flop's delay counts from the rise at its clock pin, since every flop
# of the design takes the rising edge. Arrival and slew properties are the
# worst over both corners, which for the late side is the slow one.
proc path_record {values} {
  set points [dict get $values points]
  set launch 0.0
  set start_cell [get_cells -quiet -of_objects [get_pins [lindex $points 0 0]]]
  if {$start_cell ne ""} {
    foreach pin [get_pins -of_objects $start_cell] {
      if {[get_property $pin is_register_clock]} {
        set launch [get_property $pin arrival_max_rise]
      }
    }
  }
  set stages {}
  set input_arrival $launch
  for {set index 0} {$index + 1 < [llength $points]} {incr index 2} {
    lassign [lindex $points $index] driver_pin driver_edge driver_arrival
    lassign [lindex $points [expr {$index + 1}]] load_pin load_edge load_arrival
    set pin [get_pins $driver_pin]
    if {[get_property $pin direction] ne "output"} {
      error "readback_paths: path point $driver_pin is not a driver output"
    }
    set slew_property [expr {$load_edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]
    lappend stages [dict create \
      driver_pin $driver_pin \
      cell [get_property [get_cells -of_objects $pin] ref_name] \
      cell_delay [expr {$driver_arrival - $input_arrival}] \
      load_pin $load_pin load_edge $load_edge \
      wire_delay [expr {$load_arrival - $driver_arrival}] \
      load_slew [get_property [get_pins $load_pin] $slew_property] \
      net [get_full_name [get_nets -of_objects $pin]]]
    set input_arrival $load_arrival
  }
  return [dict merge $values [dict create \
    startpoint [lindex $points 0 0] endpoint [lindex $points end 0] \
    end_edge [lindex $points end 1] stages $stages launch_latency $launch]]
}

# NET FIGURES
# Capacitance comes from the timer at slow, lengths per layer from the
# global router's report (its routes for the guides, the dbWire otherwise).
proc capacitances {net_name} {
  set text [captured report {report_net -scene slow -digits 5 $net_name}]
  set values {}
  foreach label {Wire Total} {
    if {![regexp "$label capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} {
      error "readback_paths: no $label capacitance in the report of net $net_name"
    }
    lappend values [expr {1000 * ($high eq "" ? $low : $high)}]
  }
  return $values
}

proc layer_lengths {db_net source} {
  set flags [expr {$source eq "guide" ? {1 0} : {0 1}}]
  set text [captured log {grt::report_net_wire_length $db_net {*}$flags 1 ""}]
  if {![regexp {wire length: ([0-9.]+) ?um} $text -> total]} {
    error "readback_paths: no wire length for net [$db_net getName]: [string trim $text]"
  }
  set lengths [dict create]
  foreach {-> layer length} [regexp -all -inline {Layer (\S+):\s+([0-9.]+) ?um} $text] {
    dict set lengths $layer $length
  }
  return [dict create total $total layers $lengths]
}

proc pin_box_half_perimeter {db_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc net_record {net_name source} {
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  lassign [capacitances $net_name] wire_cap total_cap
  set loads 0
  set diodes 0
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr loads
    }
  }
  incr loads [llength [$db_net getBTerms]]
  set record [dict create wire_cap $wire_cap total_cap $total_cap loads $loads diodes $diodes \
    half_perimeter [pin_box_half_perimeter $db_net] lengths [layer_lengths $db_net $source]]
  if {$source eq "wire"} {
    lassign [via_figures $db_net] via_counts via_resistance
    dict set record vias $via_counts
    dict set record via_resistance $via_resistance
  }
  return $record
}

# SPEF FIGURES
# The total capacitance of every net (fF, its D_NET line, coupling included)
# and, for the named nets, the sum of their resistors (ohm) and of the ground
# capacitors in their own section (fF).
proc spef_figures {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set channel [open $file]
  set map [dict create]
  set totals [dict create]
  set details [dict create]
  set current ""
  set c_scale 1.0
  set r_scale 1.0
  while {[gets $channel line] >= 0} {
    if {$current ne ""} {
      if {[string match "\*END*" $line]} {
        dict set details $current [list $resistance $ground]
        set current ""
      } elseif {[string match "\*CAP*" $line]} {
        set section cap
      } elseif {[string match "\*RES*" $line]} {
        set section res
      } elseif {[string match "\*CONN*" $line]} {
        set section conn
      } elseif {$section eq "cap" && [llength $line] == 3} {
        set ground [expr {$ground + [lindex $line 2] * $c_scale}]
      } elseif {$section eq "res" && [llength $line] == 4} {
        set resistance [expr {$resistance + [lindex $line 3] * $r_scale}]
      }
      continue
    }
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set map $index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index total]} {
      set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ ""} $index]}]
      dict set totals $name [expr {$total * $c_scale}]
      if {[dict exists $wanted $name]} {
        set current $name
        set section ""
        set resistance 0.0
        set ground 0.0
      }
    }
  }
  close $channel
  foreach name [dict keys $wanted] {
    if {![dict exists $details $name]} {
      error "readback_paths: net $name is missing from $file"
    }
  }
  return [list $totals $details]
}

# Wire capacitance per micron of the nets that run 200 um or more with nine
# tenths of their length on one layer, the same for both databases, so that
# the estimate's per-layer figures can be set against extraction.
proc layer_capacitance {totals source csv_file} {
  write_net_lengths $source $csv_file readback_paths
  set channel [open $csv_file]
  set header [gets $channel]
  set layers [lmap column [lrange $header 5 end] {string map {_wl ""} $column}]
  set values [dict create]
  while {[gets $channel line] >= 0} {
    set name [string map {\\ ""} [lindex $line 1]]
    set total [lindex $line 2]
    if {$total < 200 || ![dict exists $totals $name]} continue
    foreach layer $layers length [lrange $line 5 end] {
      if {$length >= 0.9 * $total} {
        dict lappend values $layer [expr {[dict get $totals $name] / $total}]
      }
    }
  }
  close $channel
  set table [dict create]
  dict for {layer list} $values {
    set list [lsort -real $list]
    set count [llength $list]
    dict set table $layer [list $count [lindex $list [expr {$count / 2}]] \
      [lindex $list [expr {$count / 10}]] [lindex $list [expr {9 * $count / 10}]]]
  }
  return $table
}

proc path_nets {paths} {
  set names {}
  foreach path $paths {
    foreach stage [dict get $path stages] {
      lappend names [dict get $stage net]
    }
  }
  return [lsort -unique $names]
}

proc require_annotated {paths} {
  set text [captured report {report_parasitic_annotation -report_unannotated}]
  foreach path $paths {
    foreach stage [dict get $path stages] {
      if {[string first " [dict get $stage driver_pin]\n" "$text\n"] >= 0} {
        error "readback_paths: net [dict get $stage net] has no full parasitics"
      }
    }
  }
}

# ROUTED DATABASE
# A session holds one database, so the routed one is timed in a session of its
# own, started below, which leaves its figures in a Tcl file. The port nets
# are renamed and the database extracted as in the repair round, in memory only.
if {$session eq "routed"} {
  read_timing_libraries
  open_database ROUTE_DB
  set block [ord::get_db_block]
  set endpoints [endpoint_pins]
  set_parasitics
  set_flow_dont_use

  set instance_names {}
  foreach inst [$block getInsts] {
    dict set instance_names [string map {\\ {}} [$inst getName]] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names [string map {\\ {}} $name]]} {
      $net rename [regsub {^[^\[]+} $name {&_port}]
    }
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  set spef_file $work_dir/route_slow.spef
  file delete -force $spef_file
  write_spef $spef_file
  if {![file exists $spef_file]} {
    error "readback_paths: no parasitics extracted from $::env(ROUTE_DB)"
  }
  set messages [captured log {read_spef -corner slow $spef_file}]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $messages warning]} {
    error "readback_paths: $spef_file: $warning"
  }
  set ::clock_tree_built 1
  read_constraints $func_sdc

  set path_ends [find_timing_paths -path_delay max -scene slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -to $endpoints]
  if {![llength $path_ends]} {
    error "readback_paths: no setup path at slow ends at $endpoint_pattern"
  }
  set values [lmap path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {path_end_values $path_end}]
  set paths [lmap path_values $values {path_record $path_values}]
  require_annotated $paths
  set nets [dict create]
  foreach name [path_nets $paths] {
    dict set nets $name [net_record $name wire]
  }
  lassign [spef_figures $spef_file [dict keys $nets]] totals details
  foreach name [dict keys $nets] {
    dict set nets $name spef [dict get $details [string map {\\ ""} $name]]
  }
  set layers [layer_capacitance $totals wire $work_dir/route_lengths.csv]
  set summary [list [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]

  set channel [open $work_dir/routed.tcl w]
  puts $channel [list set routed_paths $paths]
  puts $channel [list set routed_nets $nets]
  puts $channel [list set routed_summary $summary]
  puts $channel [list set routed_layers $layers]
  close $channel
  exit 0
}

# The routed session goes first: its worst paths are the ones compared.
set routed_log $work_dir/routed.log
set ::env(READBACK_SESSION) routed
file delete -force $work_dir/routed.tcl
# A crashed session can hang in its stack trace, so it is given an hour.
if {[catch {exec timeout 3600 openroad -no_init -exit [file normalize [info script]] > $routed_log 2>@1}]} {
  set channel [open $routed_log]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  error "readback_paths: the routed database session failed, see $routed_log:\n[join [lrange $lines end-5 end] \n]"
}
unset ::env(READBACK_SESSION)
source $work_dir/routed.tcl

# GLOBAL ROUTE DATABASE
# The estimate is built from the guides kept in the database, as at the end of
# the global route stage.
read_timing_libraries
open_database GR_DB
set endpoints [endpoint_pins]
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $func_sdc
if {![grt::have_routes]} {
  error "readback_paths: GR_DB ($::env(GR_DB)) keeps no global route guides"
}
estimate_parasitics -global_routing -spef_file $work_dir/global_route.spef
set gr_summary [list [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]

# The same paths, pin by pin and edge by edge.
set gr_paths {}
foreach path $routed_paths {
  set arguments {}
  foreach point [lrange [dict get $path points] 0 end-1] {
    lassign $point pin edge
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
  }
  lappend arguments [expr {[dict get $path end_edge] eq "^" ? "-rise_to" : "-fall_to"}] [get_pins [dict get $path endpoint]]
  set path_ends [find_timing_paths -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
  if {[llength $path_ends] != 1} {
    error "readback_paths: path to [dict get $path endpoint] not found in GR_DB"
  }
  lappend gr_paths [path_record [path_end_values [lindex $path_ends 0]]]
}
require_annotated $gr_paths
set gr_nets [dict create]
foreach name [path_nets $gr_paths] {
  dict set gr_nets $name [net_record $name guide]
}
lassign [spef_figures $work_dir/global_route_slow.spef [dict keys $gr_nets]] totals details
foreach name [dict keys $gr_nets] {
  dict set gr_nets $name spef [dict get $details [string map {\\ ""} $name]]
}
set gr_layers [layer_capacitance $totals guide $work_dir/global_route_lengths.csv]
set gr_own [lmap path_end [find_timing_paths -path_delay max -scene slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -to $endpoints] {
  list [get_full_name [sta::path_end_property $path_end startpoint]] [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]
}]

# REPORT
proc layer_text {lengths} {
  set parts {}
  dict for {layer length} [dict get $lengths layers] {
    if {$length >= 0.5} {
      lappend parts "[string map {TopMetal TM Metal M} $layer] [format %.0f $length]"
    }
  }
  return [expr {[llength $parts] ? [join $parts ", "] : "-"}]
}

proc ratio {numerator denominator} {
  return [expr {$denominator > 0 ? [format %.2f [expr {double($numerator) / $denominator}]] : "-"}]
}

proc fanout_text {net} {
  return [expr {[dict get $net diodes] ? "[dict get $net loads]+[dict get $net diodes]d" : [dict get $net loads]}]
}

set channel [open $::env(REPORT) w]
puts $channel "Read-back paths at global route and after detailed routing"
puts $channel ""
puts $channel "global route database   $::env(GR_DB)"
puts $channel "                        estimate_parasitics -global_routing from its guides"
puts $channel "routed database         $::env(ROUTE_DB)"
puts $channel "                        extract_parasitics with the kit's rules, capacitance x1.12 at slow"
puts $channel "endpoints               $endpoint_pattern, the $path_count worst at slow after routing (setup)"
puts $channel "libraries               the kit's slow and fast Liberty as in flow/common.tcl, constraints $func_sdc"
puts $channel [format "design setup WNS / TNS  global route %.3f / %.3f ns, routed %.3f / %.3f ns" {*}$gr_summary {*}$routed_summary]
puts $channel ""

puts $channel "WORST PATHS INTO THE ENDPOINTS AT GLOBAL ROUTE"
foreach row $gr_own {
  puts $channel [format "  %-40s %-40s %8.3f ns" {*}$row]
}
puts $channel ""

# Path summary: the slack change splits into the data path's cell and wire
# delays and the clock and setup terms.
puts $channel "PATHS (ns, global route / routed / change)"
set heading [format "%-3s %-34s %-30s %-24s %-24s %8s %8s %8s %8s" "" endpoint startpoint slack "data arrival" "cells" "wires" "clocks" "setup"]
puts $channel $heading
set index 0
foreach routed $routed_paths global $gr_paths {
  incr index
  set cell_change 0.0
  set wire_change 0.0
  foreach stage [dict get $routed stages] gr_stage [dict get $global stages] {
    set cell_change [expr {$cell_change + [dict get $stage cell_delay] - [dict get $gr_stage cell_delay]}]
    set wire_change [expr {$wire_change + [dict get $stage wire_delay] - [dict get $gr_stage wire_delay]}]
  }
  set clock_change [expr {[dict get $routed capture_latency] - [dict get $global capture_latency]
    - ([dict get $routed launch_latency] - [dict get $global launch_latency])}]
  set setup_change [expr {[dict get $routed setup] - [dict get $global setup]}]
  set row [list $index [dict get $routed endpoint] [dict get $routed startpoint]]
  foreach key {slack arrival} {
    lappend row [format "%6.3f %6.3f %+6.3f" [dict get $global $key] [dict get $routed $key] \
      [expr {[dict get $routed $key] - [dict get $global $key]}]]
  }
  puts $channel [format "%-3s %-34s %-30s %-24s %-24s %+8.3f %+8.3f %+8.3f %+8.3f" {*}$row \
    $cell_change $wire_change $clock_change $setup_change]
}
puts $channel "  cells and wires: change of the data path's cell and wire delays (launch clock latency excluded)"
puts $channel "  clocks: capture minus launch clock latency change; slack change = clocks - cells - wires - setup"
puts $channel ""

puts $channel "WIRE CAPACITANCE BY LAYER (fF/um at slow; every net of 200 um or more with 90% of its length on the layer)"
puts $channel [format "%-10s %8s %8s | %8s %8s %8s %8s %8s" layer "GR nets" median "routed" median p10 p90 "rte/GR"]
foreach layer [lsort -unique [concat [dict keys $gr_layers] [dict keys $routed_layers]]] {
  set gr_row [expr {[dict exists $gr_layers $layer] ? [dict get $gr_layers $layer] : {0 0 0 0}}]
  set routed_row [expr {[dict exists $routed_layers $layer] ? [dict get $routed_layers $layer] : {0 0 0 0}}]
  puts $channel [format "%-10s %8d %8.3f | %8d %8.3f %8.3f %8.3f %8s" $layer [lindex $gr_row 0] [lindex $gr_row 1] \
    {*}$routed_row [ratio [lindex $routed_row 1] [lindex $gr_row 1]]]
}
puts $channel "  GR: the flow's per-layer estimate on the guides; routed: total capacitance of the extracted net"
puts $channel ""

# Stage tables, one per path
set stage_format "%-30s %-16s %6s %6s %6s %6s %6s %6s %6s %6s %6s | %-30s %-30s %7s %7s %6s %6s"
set stage_rows [dict create]
set index 0
foreach routed $routed_paths global $gr_paths {
  incr index
  puts $channel "PATH $index: [dict get $routed startpoint] to [dict get $routed endpoint]"
  puts $channel [format $stage_format "driver pin" cell "cell" "delay" "wire" "delay" "net" "fF" "load" "slew" fanout \
    "guide (um by layer)" "routed (um by layer)" guide routed routed routed]
  puts $channel [format $stage_format "" "" GR routed GR routed GR routed GR routed "" "" "" um um /guide /hpwl]
  foreach stage [dict get $routed stages] gr_stage [dict get $global stages] {
    if {[dict get $stage load_pin] ne [dict get $gr_stage load_pin] || [dict get $stage cell] ne [dict get $gr_stage cell]} {
      error "readback_paths: path $index differs between the databases at [dict get $stage driver_pin]"
    }
    set net [dict get $routed_nets [dict get $stage net]]
    set gr_net [dict get $gr_nets [dict get $gr_stage net]]
    set routed_length [dict get $net lengths total]
    set guide_length [dict get $gr_net lengths total]
    puts $channel [format $stage_format \
      [dict get $stage driver_pin] [string map {sg13g2_ ""} [dict get $stage cell]] \
      [format %.3f [dict get $gr_stage cell_delay]] [format %.3f [dict get $stage cell_delay]] \
      [format %.3f [dict get $gr_stage wire_delay]] [format %.3f [dict get $stage wire_delay]] \
      [format %.1f [dict get $gr_net total_cap]] [format %.1f [dict get $net total_cap]] \
      [format %.3f [dict get $gr_stage load_slew]] [format %.3f [dict get $stage load_slew]] \
      [fanout_text $net] [layer_text [dict get $gr_net lengths]] [layer_text [dict get $net lengths]] \
      [format %.1f $guide_length] [format %.1f $routed_length] [ratio $routed_length $guide_length] \
      [ratio $routed_length [dict get $net half_perimeter]]]
    set key "[dict get $stage driver_pin] [dict get $stage load_pin]"
    if {![dict exists $stage_rows $key]} {
      dict set stage_rows $key [list $stage $gr_stage $net $gr_net]
    }
  }
  puts $channel ""
}
puts $channel "  cell delay of the launch flop counts from its clock pin; net fF is the timer's total with pin loads"
puts $channel "  load slew is at the stage's load pin; d marks antenna diodes among the loads"
puts $channel ""

# Net table, largest delay change first
set rows {}
dict for {key row} $stage_rows {
  lassign $row stage gr_stage net gr_net
  set cell_change [expr {[dict get $stage cell_delay] - [dict get $gr_stage cell_delay]}]
  set wire_change [expr {[dict get $stage wire_delay] - [dict get $gr_stage wire_delay]}]
  lappend rows [list [expr {$cell_change + $wire_change}] $cell_change $wire_change {*}$row]
}
set net_format "%-26s %-32s %-10s %-6s %7s %7s %7s | %6s %6s %5s %5s %5s | %6s %6s %6s %5s | %7s %7s %7s %6s %6s"
puts $channel "NETS BY DELAY CHANGE (routed minus global route; each driver-to-load stage once)"
puts $channel [format $net_format net load cell fanout change cell wire "C GR" "C rte" "Cc" "C/um" "C/um" \
  "R GR" "R rte" "via R" vias guide routed hpwl routed routed]
puts $channel [format $net_format "" pin "" "" ns ns ns fF fF "%" GR rte ohm ohm ohm "" um um um /guide /hpwl]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row change cell_change wire_change stage gr_stage net gr_net
  set resistance [lindex [dict get $net spef] 0]
  set ground [lindex [dict get $net spef] 1]
  set gr_resistance [lindex [dict get $gr_net spef] 0]
  set routed_length [dict get $net lengths total]
  set guide_length [dict get $gr_net lengths total]
  set wire_cap [dict get $net wire_cap]
  set gr_wire_cap [dict get $gr_net wire_cap]
  puts $channel [format $net_format \
    [dict get $stage net] [dict get $stage load_pin] \
    [string map {sg13g2_ ""} [dict get $stage cell]] [fanout_text $net] \
    [format %+.3f $change] [format %+.3f $cell_change] [format %+.3f $wire_change] \
    [format %.1f $gr_wire_cap] [format %.1f $wire_cap] \
    [expr {$wire_cap > 0 ? [format %.0f [expr {100 * ($wire_cap - $ground) / $wire_cap}]] : "-"}] \
    [ratio $gr_wire_cap $guide_length] [ratio $wire_cap $routed_length] \
    [format %.0f $gr_resistance] [format %.0f $resistance] [format %.0f [dict get $net via_resistance]] \
    [tcl::mathop::+ 0 {*}[dict values [dict get $net vias]]] \
    [format %.1f $guide_length] [format %.1f $routed_length] [format %.1f [dict get $net half_perimeter]] \
    [ratio $routed_length $guide_length] [ratio $routed_length [dict get $net half_perimeter]]]
}
puts $channel "  C: the timer's wire capacitance at slow, coupling grounded at full value (routed: extraction x1.12,"
puts $channel "  GR: the flow's per-layer estimate x1.11). Cc: the part of routed C that is not ground capacitance"
puts $channel "  in the net's own SPEF section, so coupling to other nets. R: sum of the net's SPEF resistors."
puts $channel "  via R: the technology LEF's cut resistance over the routed vias, an estimate of the vias' part of R."
puts $channel "  guide: global route length from the guides, routed: length of the dbWire, hpwl: half-perimeter of"
puts $channel "  the pins' bounding box."
close $channel
puts "readback_paths: [llength $routed_paths] paths, [dict size $stage_rows] stages, report in $::env(REPORT)"
