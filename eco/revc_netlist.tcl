# NETLIST LOOK-UPS
# Procedures that revision C's ECO stage (eco/revc.tcl) uses to find and check
# the nets of its start database. They read ::block and ::start_db.
# tests/cases/revc_function_bad.tcl shows expect_function failing.

# NAMES
# Instance and net names from the netlist carry escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc inst_named {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in $::start_db"
  }
  return $inst
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in $::start_db"
  }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell driver"
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# The net that a chain of buffers and hold delay cells repeats.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}
proc buffered_source {net} {
  set driver [driver_inst $net]
  while {[is_repeater $driver]} {
    set net [pin_net $driver A]
    set driver [driver_inst $net]
  }
  return $net
}

# Nets within a few gates of a pin's input side, buffers looked through.
proc fanin_nets {net depth} {
  set nets [list [$net getName]]
  if {$depth == 0} {
    return $nets
  }
  set driver [driver_inst $net]
  if {[string match *dfr* [master_of $driver]]} {
    return $nets
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fanin_nets [$iterm getNet] [expr {[is_repeater $driver] ? $depth : $depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

proc expect_master {net masters role} {
  set driver [driver_inst $net]
  if {[master_of $driver] ni $masters} {
    error "$role: [$net getName] is driven by [$driver getName] ([master_of $driver]), expected one of $masters"
  }
  return $driver
}

# LOGIC FUNCTIONS
# The value of a net for given values of some nets upstream of it, found by
# walking its drivers. Every cell on the way must be one of the combinational
# cells below, and every path must end on one of the given nets: a path that
# ends anywhere else (a flop not named, a port, a tie) stops the walk, so a
# net that passes depends on the given nets alone.
set cell_functions {
  inv     {!$A}
  buf     {$A}
  dlygate4 {$A}
  nand2   {!($A && $B)}
  nand3   {!($A && $B && $C)}
  nand4   {!($A && $B && $C && $D)}
  nor2    {!($A || $B)}
  nor3    {!($A || $B || $C)}
  nor4    {!($A || $B || $C || $D)}
  and2    {$A && $B}
  and3    {$A && $B && $C}
  and4    {$A && $B && $C && $D}
  or2     {$A || $B}
  or3     {$A || $B || $C}
  or4     {$A || $B || $C || $D}
  xor2    {$A != $B}
  xnor2   {$A == $B}
  o21ai   {!(($A1 || $A2) && $B1)}
  a21oi   {!(($A1 && $A2) || $B1)}
  a21o    {($A1 && $A2) || $B1}
  a22oi   {!(($A1 && $A2) || ($B1 && $B2))}
  mux2    {$S ? $A1 : $A0}
}
proc net_value {net values_name} {
  upvar 1 $values_name values
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_inst $net]
  if {![regexp {^sg13g2_([a-z0-9]+?)(sd[0-9])?_[0-9]+$} [master_of $driver] -> function]
      || ![dict exists $::cell_functions $function]} {
    error "[$net getName] is driven by [$driver getName] ([master_of $driver]), which is no gate of the walk"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        error "[$driver getName]/$pin is not connected"
      }
      set $pin [net_value [$iterm getNet] values]
    }
  }
  set value [expr [dict get $::cell_functions $function] ? 1 : 0]
  dict set values $name $value
  return $value
}

# Holds a net to a function of the given input nets over every combination of
# their values. The function is a lambda of one list of 0 and 1, in the order
# of the inputs.
proc expect_function {net inputs function role} {
  set count [llength $inputs]
  for {set combination 0} {$combination < (1 << $count)} {incr combination} {
    set bits {}
    set values [dict create]
    for {set index 0} {$index < $count} {incr index} {
      set bit [expr {($combination >> $index) & 1}]
      lappend bits $bit
      dict set values [[lindex $inputs $index] getName] $bit
    }
    if {[catch {net_value $net values} value]} {
      error "$role: [$net getName]: $value"
    }
    if {$value != [apply $function $bits]} {
      error "$role: [$net getName] is $value where the expected function is [apply $function $bits],\
        with [join [lmap input $inputs bit $bits {format %s=%s [$input getName] $bit}] {, }]"
    }
  }
  puts "$role: [$net getName] holds its function over $count inputs"
}
