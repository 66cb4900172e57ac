set base_path [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/vpr/final.odb"}]
set revision_path [expr {[info exists ::env(REVB_DB)] ? $::env(REVB_DB) : "build/vpr_revb/final.odb"}]
set report_path [file dirname $revision_path]/reports/disturbance.rpt
set limit_pct 3.0
set clock_ports {clk rclk}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set base [open_block $base_path]
set revision [open_block $revision_path]

# INSTANCES
# Every instance counts, antenna diodes included, except fill and decap cells
# (CORE SPACER) and well taps (CORE WELLTAP). Neither carries a signal, and
# every detailed route lays the fill anew. The kit has no tap cell, because
# its cells carry their own well ties, so the taps count is 0 here.
set left_out {CORE_SPACER "fill and decap cells" CORE_WELLTAP "well taps"}
proc instances {block} {
  global left_out
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $left_out [[$inst getMaster] getType]]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
proc left_out_counts {block} {
  global left_out
  set counts [dict map {type label} $left_out {expr 0}]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[dict exists $counts $type]} {
      dict incr counts $type
    }
  }
  return $counts
}
proc is_diode {block name} {
  return [expr {[[[$block findInst $name] getMaster] getType] eq "CORE_ANTENNACELL"}]
}
set base_instances [instances $base]
set revision_instances [instances $revision]

foreach kind {added removed resized moved} {
  set changes($kind) {}
}
dict for {name state} $base_instances {
  if {![dict exists $revision_instances $name]} {
    lappend changes(removed) $name
  } elseif {[lindex $state 0] ne [lindex [dict get $revision_instances $name] 0]} {
    lappend changes(resized) $name
  } elseif {$state ne [dict get $revision_instances $name]} {
    lappend changes(moved) $name
  }
}
dict for {name state} $revision_instances {
  if {![dict exists $base_instances $name]} {
    lappend changes(added) $name
  }
}
set added_diodes [lmap name $changes(added) {expr {[is_diode $revision $name] ? $name : [continue]}}]

# SPARE CELLS
# A spare that the revision does not use keeps its master, its place and the
# nets on its signal pins, so it counts only if it was changed. A metal-only
# change uses a spare by rewiring it in place: a spare whose pins connect to
# other nets than in the base is rewired, and counts as disturbed.
proc spare_connections {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    dict set found [$inst getName] [lsort $pins]
  }
  return $found
}
set base_spares [spare_connections $base]
set revision_spares [spare_connections $revision]
set changes(rewired) {}
dict for {name pins} $base_spares {
  if {[dict exists $revision_spares $name] && [dict get $revision_spares $name] ne $pins
      && $name ni [concat $changes(removed) $changes(resized) $changes(moved)]} {
    lappend changes(rewired) $name
  }
}
set spare_cells [dict size $base_spares]
set changed_spares [llength [lmap name [concat $changes(removed) $changes(resized) $changes(moved) $changes(rewired)] {
  expr {[string match spare_* $name] ? 1 : [continue]}
}]]
if {!$spare_cells} {
  puts "FAIL  no spare cells found in the base"
  exit 1
}

# CLOCK TREE
# The tree is traced from the clock ports through buffers, inverters and the
# clock pins of clock gates. Every other pin that it reaches is a sink, and
# its net is the sink's leaf. Antenna diodes on clock nets are counted apart.
proc clock_tree {block} {
  global clock_ports
  set cells [dict create]
  set sinks [dict create]
  set flops 0
  set diodes 0
  set queue {}
  foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set sinks "[$inst getName]/$pin" [$net getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          incr flops
        }
      }
    }
  }
  return [list $cells $sinks $flops $diodes]
}
lassign [clock_tree $base] base_cells base_sinks base_flops base_clock_diodes
lassign [clock_tree $revision] revision_cells revision_sinks revision_flops revision_clock_diodes

set clock_differences {}
dict for {name state} $base_cells {
  if {![dict exists $revision_cells $name]} {
    lappend clock_differences "clock cell $name removed"
  } elseif {[dict get $revision_cells $name] ne $state} {
    lappend clock_differences "clock cell $name changed from {$state} to {[dict get $revision_cells $name]}"
  }
}
dict for {name state} $revision_cells {
  if {![dict exists $base_cells $name]} {
    lappend clock_differences "clock cell $name added"
  }
}
dict for {sink leaf} $base_sinks {
  if {![dict exists $revision_sinks $sink]} {
    lappend clock_differences "sink $sink left the tree"
  } elseif {[dict get $revision_sinks $sink] ne $leaf} {
    lappend clock_differences "sink $sink moved from leaf $leaf to [dict get $revision_sinks $sink]"
  }
}
dict for {sink leaf} $revision_sinks {
  if {![dict exists $base_sinks $sink]} {
    lappend clock_differences "sink $sink joined leaf $leaf"
  }
}

# REPORT
set total [dict size $base_instances]
set disturbed [expr {[llength $changes(added)] + [llength $changes(removed)] + [llength $changes(resized)]
                     + [llength $changes(moved)] + [llength $changes(rewired)]}]
set disturbed_pct [expr {100.0 * $disturbed / $total}]
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "base     $base_path"
puts $channel "revision $revision_path"
puts $channel ""
puts $channel [format "%-34s %8d" "instances in the base" $total]
puts $channel [format "%-34s %8d" "added, cells and buffers" [expr {[llength $changes(added)] - [llength $added_diodes]}]]
puts $channel [format "%-34s %8d" "added, antenna diodes" [llength $added_diodes]]
foreach kind {removed resized moved} {
  puts $channel [format "%-34s %8d" $kind [llength $changes($kind)]]
}
puts $channel [format "%-34s %8d" "rewired, spare cells in place" [llength $changes(rewired)]]
puts $channel [format "%-34s %8d  %.2f%% (limit %.1f%%)" disturbed $disturbed $disturbed_pct $limit_pct]
puts $channel [format "%-34s %8d of %d" "spare cells changed" $changed_spares $spare_cells]
set base_left_out [left_out_counts $base]
set revision_left_out [left_out_counts $revision]
dict for {type label} $left_out {
  puts $channel [format "%-34s %8d base, %d revision" "not counted: $label" \
    [dict get $base_left_out $type] [dict get $revision_left_out $type]]
}
puts $channel ""
puts $channel [format "%-34s %8d base, %d revision" "clock buffers, inverters and gates" \
  [dict size $base_cells] [dict size $revision_cells]]
puts $channel [format "%-34s %8d base (%d flops), %d revision (%d flops)" "clock sinks" \
  [dict size $base_sinks] $base_flops [dict size $revision_sinks] $revision_flops]
puts $channel [format "%-34s %8d base, %d revision" "antenna diodes on clock nets" \
  $base_clock_diodes $revision_clock_diodes]
puts $channel [format "%-34s %8d" "clock-tree differences" [llength $clock_differences]]
foreach line [lrange $clock_differences 0 49] {
  puts $channel "  $line"
}
puts $channel ""
foreach kind {added removed resized moved rewired} {
  foreach name [lsort $changes($kind)] {
    puts $channel "$kind $name"
  }
}
close $channel

set failures {}
if {$disturbed_pct > $limit_pct} {
  lappend failures [format "%.2f%% of instances disturbed, above %.1f%%" $disturbed_pct $limit_pct]
}
if {[llength $clock_differences]} {
  lappend failures "the clock tree differs in [llength $clock_differences] places"
}
if {![dict size $base_cells] && ![dict size $base_sinks]} {
  lappend failures "no clock tree found from $clock_ports"
}
puts [format "disturbance %d of %d instances (%.2f%%), clock-tree differences %d, report in %s" \
  $disturbed $total $disturbed_pct [llength $clock_differences] $report_path]
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  exit 1
}
