set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpr"}]
read_db $build_dir/final.odb
set block [ord::get_db_block]

# One buffer off its VDD
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "VDD disconnected at [$inst getName]"
    break
  }
}

# VSS without its TopMetal1 pins
foreach bpin [[$block findBTerm VSS] getBPins] {
  odb::dbBPin_destroy $bpin
}

file mkdir $build_dir/supply_bad
write_db $build_dir/supply_bad/eco_diodes.odb
write_db $build_dir/supply_bad/final.odb
