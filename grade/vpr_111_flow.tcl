# GLOBAL PLACEMENT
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

proc extra_global_place_steps {} {
  place_partial_registers
}

# GLOBAL ROUTE ESTIMATE
# Each layer's resistance and capacitance are fitted to extraction, so that
# global route reads the routed slack. The clock tree is still built with the
# base's figures (tree_layer_rc).
source grade/layer_rc.tcl
