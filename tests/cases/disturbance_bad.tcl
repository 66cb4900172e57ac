set revision_path [expr {[info exists ::env(REVB_DB)] ? $::env(REVB_DB) : "build/vpr_revb/final.odb"}]
set bad_path [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/vpr_revb/disturbance_bad/final.odb"}]
read_db $revision_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates [lmap inst [$block getInsts] {expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# A clock gate moved by 10 um
set gate [lindex $gates 0]
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + 10 * $dbu}] $y

# A flop taken from its leaf onto the next gate's
set leaf [output_net [lindex $gates 1]]
set other_leaf [output_net [lindex $gates 2]]
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $iterm disconnect
    $iterm connect $other_leaf
    break
  }
}

# Four percent of the cells shifted by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED"
                                              && [[$inst getMaster] getType] ne "CORE_SPACER" ? $inst : [continue]}}]
set shifted [lrange $cells 0 [expr {[llength $cells] * 4 / 100}]]
foreach inst $shifted {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
}
puts "moved gate [$gate getName], flop moved onto [$other_leaf getName], [llength $shifted] cells shifted"

file mkdir [file dirname $bad_path]
write_db $bad_path
