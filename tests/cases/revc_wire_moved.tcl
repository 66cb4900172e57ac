# Failing case for revision C's wire check (eco/revc_wires.tcl): every wire
# of a routed database is fixed, one of them is then moved by one database
# unit, as a router that ripped it up would leave it, and the check must name
# that net alone. make check-revc-wires-bad runs it.
source eco/revc_wires.tcl
set start_db [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "build/vpr_revb/final.odb"}]
read_db $start_db
set saved [fix_wires {}]
puts "[dict size $saved] wires fixed"

# The first wire with a point: that point one unit to the right.
set moved_net ""
dict for {name entry} $saved {
  set ops [ops_typed [lindex $entry 0] FIXED]
  set index [lsearch -index 0 $ops point]
  if {$index < 0} continue
  lassign [lindex $ops $index] kind x y
  set ops [lreplace $ops $index $index [list point [expr {$x + 1}] $y]]
  write_wire_ops [[ord::get_db_block] findNet $name] $ops ""
  set moved_net $name
  break
}
puts "moved one point of $moved_net"

set moved [restore_wires $saved]
if {[llength $moved]} {
  error "[llength $moved] unchanged wires are not as drawn after the route: [lrange $moved 0 9]"
}
puts "no wire found moved"
