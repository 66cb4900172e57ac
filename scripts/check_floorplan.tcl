set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vpr/place.odb"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

set failures 0
proc rule {name passed detail} {
  puts [format "%-5s %s (%s)" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc box_of {object} {
  set box [expr {[catch {$object getBBox} found] ? $object : $found}]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TARGETS
set utilization_target 0.56
set corridor_width [expr {120 * $dbu}]
set corridor_density_limit 0.45
set feature_span [list [expr {10 * $dbu}] [expr {115 * $dbu}]]
set top_clearance [expr {31 * $dbu}]
set die_area_limit 6230000
set pin_halo [expr {2 * $dbu}]

# OUTLINE
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
rule "outline is a 3:2 rectangle" [expr {2 * $die_width == 3 * $die_height}] "[um $die_width] x [um $die_height] um"
set die_area [expr {double($die_width) * $die_height / $dbu / $dbu}]
rule "die area at most $die_area_limit um2" [expr {$die_area <= $die_area_limit}] [format "%.0f um2" $die_area]

# UTILIZATION
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  rule "synthesized cell area recorded by the floorplan" 0 "property synthesized_cell_area missing"
  set synthesized_area $cell_area
} else {
  set synthesized_area [$property getValue]
}
set planned [expr {($synthesized_area + $macro_area) / $core_area}]
set stack_top 0
foreach inst $macros {
  if {[regexp {^u_(node|leaf|post)_mem} [$inst getName]]} {
    set stack_top [expr {max($stack_top, [lindex [box_of $inst] 3])}]
  }
}
rule "synthesized utilization at most 56%" [expr {$planned <= $utilization_target + 0.005}] \
  [format "%.1f%% of a %.0f um2 core" [expr {100 * $planned}] $core_area]
rule "outline set by the 56% target" [expr {$planned >= $utilization_target - 0.01}] \
  [format "%.1f%%" [expr {100 * $planned}]]
rule "at most 31 um above the macro stack" [expr {$core_y1 - $stack_top <= $top_clearance}] \
  "[um [expr {$core_y1 - $stack_top}]] um"
puts [format "note  placed utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# MACROS
set grid [$tech getManufacturingGrid]
set grid [expr {$grid > 0 ? $grid : 1}]
foreach inst $macros {
  set box [box_of $inst]
  set name [$inst getName]
  rule "$name inside the core" [expr {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0
                                      && [lindex $box 2] <= $core_x1 && [lindex $box 3] <= $core_y1}] \
    "at [um [lindex $box 0]], [um [lindex $box 1]]"
  rule "$name on the manufacturing grid and fixed" \
    [expr {[lindex $box 0] % $grid == 0 && [lindex $box 1] % $grid == 0
           && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  rule "$name outside the west corridor" [expr {[lindex $box 0] >= $core_x0 + $corridor_width}] \
    "west edge [um [expr {[lindex $box 0] - $core_x0}]] um into the core"
}
set overlapping {}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] < [$b getId] && [overlaps [box_of $a] [box_of $b]]} {
      lappend overlapping "[$a getName] [$b getName]"
    }
  }
}
rule "macros do not overlap" [expr {![llength $overlapping]}] [expr {[llength $overlapping] ? [join $overlapping ", "] : "none"}]

# Every macro's pins are on its bottom edge in R0. A row below its channel
# is mirrored and a row above it is not, so that both face the channel, and
# every pin edge must face at least 50 um of core free of other macros. Node
# and leaf macro k face one channel, at most 136 um wide (128 um and two
# row steps), with no macro between their pin edges.
proc pin_band {inst} {
  set box [box_of $inst]
  set reach [expr {50 * $::dbu}]
  if {[$inst getOrient] eq "MX"} {
    return [list [lindex $box 0] [lindex $box 3] [lindex $box 2] [expr {[lindex $box 3] + $reach}]]
  }
  return [list [lindex $box 0] [expr {[lindex $box 1] - $reach}] [lindex $box 2] [lindex $box 1]]
}
proc pin_edge {inst} {
  set box [box_of $inst]
  return [lindex $box [expr {[$inst getOrient] eq "MX" ? 3 : 1}]]
}
foreach group {node leaf post} want {{MX MX R0 R0} {R0 R0 MX MX} {MX MX R0 R0}} {
  set members [lmap index {0 1 2 3} {$block findInst u_${group}_mem$index.g_size.u_macro}]
  set orientations [lmap inst $members {$inst getOrient}]
  rule "$group group: rows face their channels" [expr {$orientations eq $want}] "$orientations, want $want"
}
for {set index 0} {$index < 4} {incr index} {
  set node [$block findInst u_node_mem$index.g_size.u_macro]
  set leaf [$block findInst u_leaf_mem$index.g_size.u_macro]
  lassign [box_of $node] x0 - x1
  set y0 [expr {min([pin_edge $node], [pin_edge $leaf])}]
  set y1 [expr {max([pin_edge $node], [pin_edge $leaf])}]
  set between 0
  foreach other $macros {
    if {[overlaps [list $x0 [expr {$y0 + 1}] $x1 [expr {$y1 - 1}]] [box_of $other]]} {
      set between 1
    }
  }
  rule "node and leaf macro $index face one channel" [expr {!$between && $y1 - $y0 <= 136 * $dbu}] \
    "pin edges [um [expr {$y1 - $y0}]] um apart"
}
foreach inst $macros {
  set band [pin_band $inst]
  set blocked [expr {[lindex $band 1] < $core_y0 || [lindex $band 3] > $core_y1}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $band [box_of $other]]} {
      set blocked 1
    }
  }
  rule "[$inst getName] pins face free core" [expr {!$blocked}] [$inst getOrient]
}

# KEEP-OUTS
set corridor [list $core_x0 $core_y0 [expr {$core_x0 + $corridor_width}] $core_y1]
set corridor_cells 0.0
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [box_of $inst]
  if {[overlaps $box $corridor]} {
    set corridor_cells [expr {$corridor_cells + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $pin_halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $pin_halo}] [expr {$y1 + $pin_halo}]]]} {
      lappend in_halo [$inst getName]
    }
  }
}
set corridor_density [expr {$corridor_cells / ($corridor_width * double($core_y1 - $core_y0))}]
rule "west corridor density at most 45%" [expr {$corridor_density <= $corridor_density_limit}] \
  [format "%.1f%%" [expr {100 * $corridor_density}]]
rule "no cell within 2 um of a macro" [expr {![llength $in_halo]}] \
  [expr {[llength $in_halo] ? "[llength $in_halo] cells, first [lindex $in_halo 0]" : "none"}]

# PINS
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$y1 == $die_y1} {return north}
  if {$y0 == $die_y0} {return south}
  if {$x1 == $die_x1} {return east}
  if {$x0 == $die_x0} {return west}
  return inside
}
set south_pins {}
set feature_pins {}
set wrong_side {}
set over_macro {}
set outside_span {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box [box_of $shape]
      lappend signal_layers [[$shape getTechLayer] getName]
      set edge [edge_of $box]
      if {[string match feat_* $name] && $revision eq "b"} {
        set want west
        lappend feature_pins [list [lindex $box 1] $name]
        if {[lindex $box 3] > ($die_y0 + $die_y1) / 2} {
          lappend outside_span $name
        }
      } elseif {[string match feat_* $name]} {
        set want north
        lappend feature_pins [list [lindex $box 0] $name]
        set offset [expr {([lindex $box 0] + [lindex $box 2]) / 2 - $core_x0}]
        if {$offset < [lindex $feature_span 0] || $offset > [lindex $feature_span 1]} {
          lappend outside_span $name
        }
        foreach macro $macros {
          lassign [box_of $macro] x0 y0 x1 y1
          if {[lindex $box 2] > $x0 && [lindex $box 0] < $x1} {
            lappend over_macro $name
          }
        }
      } elseif {[string match cand_* $name]} {
        set want east
        set middle [expr {($core_y0 + $core_y1) / 2}]
        if {abs(([lindex $box 1] + [lindex $box 3]) / 2 - $middle) > 40 * $dbu} {
          lappend wrong_side "$name away from the middle"
        }
      } else {
        set want south
        lappend south_pins [list $name [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
      }
      if {$edge ne $want} {
        lappend wrong_side "$name on $edge"
      }
    }
  }
}
rule "pins on their edges" [expr {![llength $wrong_side]}] [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 4] ", "] : "north, east, south"}]
if {$revision eq "b"} {
  rule "feature pins in the lower half of the west edge" [expr {![llength $outside_span]}] \
    [expr {[llength $outside_span] ? [join [lrange $outside_span 0 4] ", "] : "below y [um [expr {($die_y0 + $die_y1) / 2}]] um"}]
} else {
  rule "feature pins over the west corridor" [expr {![llength $outside_span]}] \
    [expr {[llength $outside_span] ? [join [lrange $outside_span 0 4] ", "] : "x 10 to 115 um from the core edge"}]
}
rule "feature pins not over a macro" [expr {![llength $over_macro]}] \
  [expr {[llength $over_macro] ? [join [lsort -unique [lrange $over_macro 0 4]] ", "] : "none"}]
set feature_order {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend feature_order "feat_data\[$bit\]"
}
lappend feature_order feat_last feat_mode feat_valid feat_ready
set placed_order [lmap pin [lsort -integer -index 0 $feature_pins] {lindex $pin 1}]
rule "feature pins in the feature extractor's order" [expr {$placed_order eq $feature_order}] \
  "[expr {$revision eq "b" ? "bottom to top" : "west to east"}] from [lindex $placed_order 0] to [lindex $placed_order end]"
set middle [expr {($die_x0 + $die_x1) / 2}]
set nearest [lindex [lsort -integer -index 1 [lmap pin $south_pins {list [lindex $pin 0] [expr {abs([lindex $pin 1] - $middle)}]}]] 0 0]
rule "clk is the south pin nearest the middle" [expr {$nearest eq "clk"}] "nearest is $nearest"

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
rule "signal layers Metal2 to TopMetal1" [expr {$lowest eq "Metal2" && $highest eq "TopMetal1"}] "$lowest to $highest"
rule "signal pins on Metal2 and Metal3" [expr {[lsort -unique $signal_layers] in {Metal2 Metal3 {Metal2 Metal3}}}] [lsort -unique $signal_layers]
set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        incr top_metal2
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
rule "nothing drawn on TopMetal2" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes"
rule "supply pins on TopMetal1" [expr {[lsort -unique $supply_pin_layers] eq "TopMetal1"}] [lsort -unique $supply_pin_layers]

# SCAN
set plain_flops {}
set scan_flops 0
set other_gates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_sdfrbpq_1"} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $name]} {
    lappend plain_flops "[$inst getName] ($name)"
  } elseif {[string match sg13g2_*gcp* $name] && $name ne "sg13g2_slgcp_1"} {
    lappend other_gates [$inst getName]
  }
}
rule "every flop is sg13g2_sdfrbpq_1" [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] others, first [lindex $plain_flops 0]" : "$scan_flops scan flops"}]
rule "every clock gate is sg13g2_slgcp_1" [expr {![llength $other_gates]}] [expr {[llength $other_gates] ? [lindex $other_gates 0] : "none other"}]
set scan_ports [llength [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]] ? 1 : [continue]}}]]
rule "nine scan inputs and nine scan outputs" [expr {$scan_ports == 18}] "$scan_ports scan ports"

# SCAN CHAINS
# Each chain is traced from its scan input through buffers to the scan data pin
# of one flop, and on from that flop's output, until it reaches a scan output.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      }
    }
  }
  return $loads
}

proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# The spare flops are counted apart. Their data, scan and clock pins must
# stay on the ties of their own cluster.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
set loose_spares {}
foreach inst $spare_flops {
  regexp {^(spare_.*)_flop_[0-9]+$} [$inst getName] -> cluster
  foreach pin {D SCD SCE CLK} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${cluster}_tie_* [[$driver getInst] getName]]} {
      lappend loose_spares "[$inst getName]/$pin"
    }
  }
}
rule "spare flops tied off in their clusters" [expr {![llength $loose_spares]}] \
  [expr {[llength $loose_spares] ? "[llength $loose_spares] pins, first [lindex $loose_spares 0]" : "[llength $spare_flops] spare flops"}]
set stitched 0
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "note  scan chains not stitched"
} else {
  set chain_limit 730
  set open_chains {}
  set lengths {}
  set mixed {}
  for {set index 0} {$index < 9} {incr index} {
    set chain {}
    set next [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]] && ![info exists on_chain([lindex $next 0])]} {
      set inst [lindex $next 0]
      set on_chain($inst) $index
      lappend chain $inst
      set next [scan_loads [[$inst findITerm Q] getNet]]
    }
    if {[llength $next] == 1 && [string match scan_out* [lindex $next 0]]} {
      if {[lindex $next 0] ne "scan_out\[$index\]"} {
        lappend open_chains "scan_in\[$index\] ends at [lindex $next 0]"
      }
    } elseif {[llength $next] == 1} {
      lappend open_chains "scan_in\[$index\] loops back after [llength $chain] flops"
    } else {
      lappend open_chains "scan_in\[$index\] has [llength $next] loads after [llength $chain] flops"
    }
    lappend lengths [llength $chain]
    set clocks [lsort -unique [lmap inst $chain {source_port [$inst findITerm CLK]}]]
    if {$clocks ne [expr {$index < 8 ? "clk" : "rclk"}]} {
      lappend mixed "chain $index on [join $clocks {, }]"
    }
  }
  rule "every scan input reaches its scan output" [expr {![llength $open_chains]}] \
    [expr {[llength $open_chains] ? [join [lrange $open_chains 0 2] ", "] : "nine chains"}]
  rule "every scan flop on a chain" [expr {[array size on_chain] == [llength $scan_flops]}] \
    "[array size on_chain] of [llength $scan_flops], [llength $spare_flops] spare flops not counted"
  rule "chains at most $chain_limit flops" [expr {[tcl::mathfunc::max {*}$lengths] <= $chain_limit}] "lengths [join $lengths {, }]"
  rule "one clock per chain, chains 0 to 7 on clk and 8 on rclk" [expr {![llength $mixed]}] \
    [expr {[llength $mixed] ? [join [lrange $mixed 0 2] ", "] : "as stated"}]

  # A synchronizer's first stage may drive its second stage and nothing else,
  # so the next flop in its chain must be that same stage.
  set synchronizers 0
  set shared {}
  foreach inst $scan_flops {
    if {![string match *.first_stage [$inst getName]]} continue
    incr synchronizers
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [lsort [lmap iterm $loads {[$iterm getMTerm] getName}]]
    set cells [lsort -unique [lmap iterm $loads {$iterm getInst}]]
    if {$pins ne {D SCD} || [llength $cells] != 1 || [llength [[[$inst findITerm Q] getNet] getBTerms]]} {
      lappend shared [$inst getName]
    }
  }
  rule "synchronizer first stages feed only their second stage" [expr {$synchronizers && ![llength $shared]}] \
    [expr {[llength $shared] ? [join [lrange $shared 0 2] ", "] : "$synchronizers first stages"}]

  set unenabled [lmap inst $scan_flops {expr {[source_port [$inst findITerm SCE]] eq "scan_en" ? [continue] : [$inst getName]}}]
  rule "every scan enable from scan_en" [expr {![llength $unenabled]}] \
    [expr {[llength $unenabled] ? "[llength $unenabled] others, first [lindex $unenabled 0]" : "[llength $scan_flops] flops"}]
}

puts "floorplan check of $database: $failures failed"
if {$failures} {
  exit 1
}
