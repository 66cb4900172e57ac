set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpr"}]
read_db $build_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# An upper node macro pushed into the west corridor
set macro [$block findInst u_node_mem2.g_size.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMin] + 20 * $dbu}] [lindex [$macro getLocation] 1]

# A lower node macro left unflipped, its pins facing the macro below
set macro [$block findInst u_node_mem0.g_size.u_macro]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setOrient R0
$macro setLocation $x $y

# A feature pin moved over the node group
set bpin [lindex [[$block findBTerm {feat_data[0]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBox_destroy $shape
set x [expr {[$core xMin] + 1000 * $dbu}]
odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1

# One flop sized up to a master without the scan target
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    break
  }
}

# A synchronizer's first stage moved one place up its chain, ahead of the
# flop before it, so its output also feeds that flop's scan data
set first [$block findInst u_regs.u_request_sync.first_stage]
set second [$block findInst u_regs.request_sync]
set net [[$first findITerm SCD] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
  set net [[[$driver getInst] findITerm A] getNet]
}
set previous [$driver getInst]
set incoming [[$previous findITerm SCD] getNet]
foreach {inst net} [list $first $incoming $previous [[$first findITerm Q] getNet] $second [[$previous findITerm Q] getNet]] {
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $net
}

write_db $build_dir/floorplan_bad.odb
