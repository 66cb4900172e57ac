source flow/common.tcl

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design vpr

report_cell_classes $report_dir/synth_cells.rpt
