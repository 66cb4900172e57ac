set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpr"}]
read_db $build_dir/place.odb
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

write_db $build_dir/floorplan_bad.odb
