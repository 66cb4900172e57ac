source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final.odb

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the
# top level routes across it on TopMetal2 only.
set lef_file $view_dir/vpr.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# PIN CHECK
# Each supply must reach the top level through its TopMetal1 straps, and
# every signal port must have its pin.
set pins {}
set pin ""
set layer ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin {use SIGNAL layers {}}
    }
    USE {
      if {$pin ne ""} {
        dict set pins $pin use [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict with pins $pin {
          dict incr layers $layer
        }
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $channel

set problems {}
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net]} {
    lappend problems "$net has no pin"
    continue
  }
  set shapes [dict get $pins $net layers]
  if {[dict get $pins $net use] ne $use} {
    lappend problems "$net is not USE $use"
  }
  if {![dict exists $shapes TopMetal1]} {
    lappend problems "$net has no TopMetal1 shape"
  }
  puts "$net: shapes by layer $shapes"
}

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {![dict exists $pins [$bterm getName]]} {
    lappend problems "port [$bterm getName] has no pin"
  }
}
puts "signal ports: $signal_ports, pins in the abstract: [expr {[dict size $pins] - 2}]"
if {[llength $problems]} {
  error "$lef_file: [join [lrange $problems 0 9] {; }]"
}
