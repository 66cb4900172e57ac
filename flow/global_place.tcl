source flow/common.tcl

open_stage pdn
read_constraints $func_sdc

# SPARE CELLS
# The clusters are placed ahead of the global placer, which then works
# around them as it does around the macros.
source flow/spares.tcl

# GLOBAL PLACEMENT
# A 70% target keeps each distance slice's XOR and popcount close under its
# macro's pin edge. At 60% the slices spread along the channel and the long
# wires cost about 1.5 ns on the node slices.
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven

# SLICE ROW REGISTERS
# The global placer leaves each row register at its macro's data pin, which
# spreads a slice's 64 registers over the macro's whole width, up to 700 um
# from the XOR gates in the middle of the channel. The popcount cycle cannot
# carry that wire, and the macro read cycle can (Timing budgets in the
# specification), so each register moves to its XOR gates, the macro output
# gets a buffer at its pin, and loads left far from the register get a buffer
# of their own beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near_distance [expr {60 * $dbu}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_driver_buffer {name master x y loads source_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set moved 0
set read_buffers 0
set far_buffers 0
set without_xor 0
set row_gates {}
foreach register [$block getInsts] {
  if {![regexp {^u_quantizer\.g_(node|leaf)_slice\\\[([0-3])\\\]\.u_[a-z]+_slice\.row_data\\\[([0-9]+)\\\]$} \
        [$register getName] -> kind slice bit]} continue
  set q_net [[$register findITerm Q] getNet]
  set loads {}
  set xor_loads {}
  foreach iterm [$q_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
    if {[regexp {^sg13g2_x(n)?or2_} [[[$iterm getInst] getMaster] getName]]} {
      lappend xor_loads $iterm
    }
  }
  if {![llength $xor_loads]} {
    set xor_loads $loads
    incr without_xor
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $xor_loads {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $xor_loads]}]
  set y [expr {$sum_y / [llength $xor_loads]}]

  # Macro output buffer at the pin
  set d_net [[$register findITerm D] getNet]
  set macro_pin [$d_net getFirstOutput]
  set macro [$macro_pin getInst]
  if {![[$macro getMaster] isBlock]} {
    error "[$register getName] is not fed by a macro output"
  }
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set pin_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 6 * $dbu : [$box yMax] + 6 * $dbu}]
  insert_driver_buffer row_read_buffer_${kind}${slice}_$bit sg13g2_buf_4 $pin_x $pin_y [$register findITerm D] $d_net
  incr read_buffers

  # Register beside its XOR gates
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  incr moved
  set far {}
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $near_distance} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    insert_driver_buffer row_far_buffer_${kind}${slice}_$bit sg13g2_buf_2 $x $y $far $q_net
    incr far_buffers
  }
  dict lappend row_gates [[[$register findITerm CLK] getNet] getFirstOutput] $register
}

# Each slice's row clock gate goes to the middle of its registers.
dict for {gate registers} $row_gates {
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$gate getInst] setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}
puts "$moved row registers moved to their XOR gates, $read_buffers macro output buffers,\
  $far_buffers buffers for far loads, [dict size $row_gates] row clock gates moved,\
  $without_xor registers placed by all their loads for want of an XOR"

# PARTIAL REGISTERS
# The global placer pulls each slice's partial register toward the fold, so
# the popcount cycle carries the long wire to it. The register moves to the
# last adders of its popcount, and the wire falls in the fold's cycle.
proc fan_in_cells {pin depth} {
  set cells {}
  set frontier [list $pin]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst isBlock] || [$inst findITerm CLK] ne "NULL" || $inst in $cells} continue
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $cells
}

proc place_partial_registers {} {
  set moved 0
  foreach register [[ord::get_db_block] getInsts] {
    if {![regexp {^u_quantizer\.g_(node|leaf)_slice\\\[[0-3]\\\]\.u_[a-z]+_slice\.partial\\\[[0-9]+\\\]$} \
          [$register getName]]} continue
    set cells [fan_in_cells [$register findITerm D] 3]
    if {![llength $cells]} {
      error "[$register getName] has no adder driving it"
    }
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
      lassign [inst_centre $cell] x y
      incr sum_x $x
      incr sum_y $y
    }
    $register setLocation [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
    $register setPlacementStatus PLACED
    incr moved
  }
  if {$moved != 56} {
    error "expected 56 partial registers, found $moved"
  }
  puts "$moved partial registers moved to their popcount adders"
}
place_partial_registers

# SYNCHRONIZERS
# The global placer can set a synchronizer's two stages far apart: run 76
# put u_regs.u_request_sync's 610 um apart, with a scan hop buffer on the
# first stage's output. Each first stage moves onto its second stage, so the
# wire between them stays short, and legalization sets them side by side.
proc place_synchronizers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *.first_stage [$inst getName]]} continue
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "[$inst getName] drives no second stage"
    }
    $inst setLocation {*}[$second getLocation]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {!$moved} {
    error "no synchronizer found"
  }
  puts "$moved synchronizer first stages moved onto their second stages"
}
place_synchronizers
global_connect

require_constrained $report_dir/global_place_setup.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage global_place
