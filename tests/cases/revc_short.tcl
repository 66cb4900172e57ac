# Failing case for revision C's short check (eco/revc_wires.tcl): on a routed
# database the check must find no short for one net, and after a Metal2
# segment of a second net is drawn over that net's Metal2, exactly the second
# net. make check-revc-shorts-bad runs it.
source eco/revc_wires.tcl
set start_db [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "build/vpr_revb/final.odb"}]
read_db $start_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The first signal net with a Metal2 segment at least 2 um long, and the
# next routed net after it.
set victim ""
set intruder ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$victim eq ""} {
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "Metal2" && $y1 - $y0 >= 2000} {
        set victim [$net getName]
        set segment $box
        break
      }
    }
  } else {
    set intruder [$net getName]
    break
  }
}
if {$victim eq "" || $intruder eq ""} {
  error "no routed net with a Metal2 segment in $start_db"
}

set before [wire_shorts [list $victim]]
puts "shorts of $victim as routed: [llength $before]"

# A Metal2 segment of the intruder along the middle of the victim's segment.
lassign $segment layer x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2}]
set ops [wire_ops [$block findNet $intruder]]
lappend ops [list path Metal2 ROUTED] [list point $x [expr {$y0 + 500}]] [list point $x [expr {$y1 - 500}]]
write_wire_ops [$block findNet $intruder] $ops ""
puts "drew a Metal2 segment of $intruder over $victim at x = [expr {double($x) / 1000}] um"

set after [wire_shorts [list $victim]]
puts "shorts of $victim after the drawing: [llength $after]"
foreach short $after {
  puts "  short: $short"
}
if {[llength $before] == 0 && [llength $after] > 0 && [lsort -unique [lmap short $after {lindex $short 1}]] eq [list $intruder]} {
  puts "short check names $intruder alone"
}
if {[llength $after]} {
  error "[llength $after] shorts between a changed or free net and another net"
}
