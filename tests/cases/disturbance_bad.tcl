set revision_path [expr {[info exists ::env(REVB_DB)] ? $::env(REVB_DB) : "build/vpr_revb/final.odb"}]
set bad_path [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/vpr_revb/disturbance_bad/final.odb"}]
read_db $revision_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock gate moved by 10 um
set gates [lmap inst [$block getInsts] {expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set gate [lindex $gates 0]
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + 10 * $dbu}] $y

# A flop taken from its leaf onto the next leaf that clocks flops
set clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set clock_pin [$inst findITerm CLK]
    dict lappend clock_pins [[$clock_pin getNet] getName] $clock_pin
  }
}
lassign [dict keys $clock_pins] leaf other_leaf
set flop_clock [lindex [dict get $clock_pins $leaf] 0]
$flop_clock disconnect
$flop_clock connect [$block findNet $other_leaf]

# Four percent of the cells shifted by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED"
                                              && [[$inst getMaster] getType] ne "CORE_SPACER" ? $inst : [continue]}}]
set shifted [lrange $cells 0 [expr {[llength $cells] * 4 / 100}]]
foreach inst $shifted {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
}
# A spare NAND2 left in place, with one input taken from its tie onto the
# clock gate's enable net, as a metal-only change would use it
set spare [$block findInst spare_channel_a_0_nand2_0]
set spare_input [$spare findITerm A]
$spare setDoNotTouch 0
[$spare_input getNet] setDoNotTouch 0
$spare_input disconnect
$spare_input connect [[$gate findITerm GATE] getNet]

puts "moved gate [$gate getName], [[$flop_clock getInst] getName] moved onto $other_leaf, [llength $shifted] cells shifted, [$spare getName] rewired"

file mkdir [file dirname $bad_path]
write_db $bad_path
