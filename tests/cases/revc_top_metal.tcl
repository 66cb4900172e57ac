# Failing case for revision C's TopMetal1 check (wire_on_layer in
# eco/revc_wires.tcl, which eco/revc.tcl applies to every net that it routes
# again). On revision B's final database, of three nets that the change
# touches, the check must name dropped_feature's output, which crosses to the
# register unit on TopMetal1, and neither of the other two, which stay on
# Metal2 to Metal4. make check-revc-top-metal-bad runs it.
source eco/revc_wires.tcl
set start_db [expr {[info exists ::env(TOP_METAL_DB)] ? $::env(TOP_METAL_DB) : "build/vpr_revb/final.odb"}]
read_db $start_db
set block [ord::get_db_block]

set names {empty_keyframe$_DFF_PN0_.Q dropped_feature$_DFF_PN0_.Q refused_insert$_DFF_PN0_.Q}
set top_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $start_db"
  }
  set on_top [wire_on_layer $net TopMetal1]
  puts "$name: [expr {$on_top ? "reaches TopMetal1" : "below TopMetal1"}]"
  if {$on_top} {
    lappend top_nets $name
  }
}
if {$top_nets eq [list {dropped_feature$_DFF_PN0_.Q}]} {
  puts "top-metal check names the dropped_feature output alone"
}
if {[llength $top_nets]} {
  error "nets to be routed again reach TopMetal1: [join $top_nets {, }]"
}
