# Clock insertion delay and spread by floorplan region and by unit
source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vpr/cts.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/clock_regions.rpt"}]
read_libraries
read_db $database
set_parasitics
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
# The channels are the gaps of more than 50 um between the rows of the west
# macro stack. Everything west of the stack is the corridor, everything east
# of it the right region.
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(node|leaf|post)_mem} [$inst getName]]} {
    lappend stack [$inst getBBox]
  }
}
set stack_x0 [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
set rows [lsort -unique -integer -index 0 [lmap box $stack {list [$box yMin] [$box yMax]}]]
set channels {}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > 50 * $dbu} {
    lappend channels [list [lindex $lower 1] [lindex $upper 0]]
  }
}
set channel_names [lrange {{posting channel} {channel B} {channel A}} 0 [expr {[llength $channels] - 1}]]

proc region_of {inst} {
  global stack_x0 stack_x1 channels channel_names dbu
  lassign [$inst getLocation] x y
  if {$x < $stack_x0} {
    return corridor
  }
  if {$x > $stack_x1 + 30 * $dbu} {
    return "right region"
  }
  foreach channel $channels name $channel_names {
    if {$y >= [lindex $channel 0] && $y < [lindex $channel 1]} {
      return $name
    }
  }
  return "between rows"
}

# PORT REGISTERS
# The flops that a feature input reaches, or that drive a candidate output,
# through buffers only.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match feat_* $name]} {
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
          lappend port_registers [$inst getName]
        }
      }
    }
  } elseif {[string match cand_* $name]} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![is_buffer $inst]} {
        if {[$inst findITerm SCD] ne "NULL"} {
          lappend port_registers [$inst getName]
        }
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
}
foreach name [lsort -unique $port_registers] {
  set is_port($name) 1
}

# ARRIVALS
array set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input"] {
  if {![get_property $pin is_clock]} continue
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_sdfrbpq* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  lappend arrivals([region_of $inst]) [list $slow $fast]
  if {[info exists is_port($name)]} {
    lappend arrivals(port\ registers) [list $slow $fast]
  }
  lappend arrivals(all) [list $slow $fast]
  set parts [split [string map {\\ {}} $name] .]
  set unit [expr {[llength $parts] > 1 ? [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .] : "vpr"}]
  lappend unit_arrivals($unit) $slow
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

set channel [open $report w]
puts $channel "database $database, [expr {[info exists ::env(SPEF_SLOW)] ? "extracted parasitics" : "placement estimate"}]"
puts $channel [format "%-16s %6s   %-27s %-27s" region flops "slow: mean min max spread" "fast: mean min max spread"]
foreach region [concat {{channel A} {channel B} {posting channel} corridor {right region} {between rows} {port registers} all}] {
  if {![info exists arrivals($region)]} continue
  set values $arrivals($region)
  lassign [statistics [lmap value $values {lindex $value 0}]] slow_mean slow_min slow_max
  lassign [statistics [lmap value $values {lindex $value 1}]] fast_mean fast_min fast_max
  puts $channel [format "%-16s %6d   %6.3f %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f %6.3f" $region [llength $values] \
    $slow_mean $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_mean $fast_min $fast_max [expr {$fast_max - $fast_min}]]
}

# SPREAD WITHIN A UNIT
puts $channel ""
puts $channel "units with the widest spread at slow (ns)"
set units {}
foreach unit [array names unit_arrivals] {
  lassign [statistics $unit_arrivals($unit)] mean low high
  lappend units [list $unit [llength $unit_arrivals($unit)] [expr {$high - $low}]]
}
foreach entry [lrange [lsort -real -decreasing -index 2 $units] 0 11] {
  puts $channel [format "  %-44s %5d flops  spread %6.3f" {*}$entry]
}

# SKEW ON THE WORST SETUP PATHS
# Skew is the capture flop's clock arrival minus the launch flop's, both late
# at the slow corner.
puts $channel ""
puts $channel "clock skew on the 20 worst register-to-register setup paths at slow (capture minus launch, ns)"
set paths {}
proc clock_arrival {pin} {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  return [expr {[llength $clock_pin] ? [get_property [lindex $clock_pin 0] arrival_max_rise] : ""}]
}
# The path ends are read out first, since a later timing query frees them.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -scenes slow] {
  lappend ends [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
foreach entry $ends {
  lassign $entry start end slack
  if {![string match */* $start] || ![string match */* $end]} continue
  set launch [clock_arrival [get_pins $start]]
  set capture [clock_arrival [get_pins $end]]
  if {$launch eq "" || $capture eq ""} continue
  lappend paths [list $end $slack [expr {$capture - $launch}]]
}
foreach entry [lrange [lsort -real -index 1 $paths] 0 19] {
  puts $channel [format "  %-60s slack %7.3f  skew %7.3f" {*}$entry]
}
close $channel
puts [exec cat $report]
