source flow/common.tcl

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under every row, joined by via stacks to upright TopMetal1
# straps, which are also the block's supply pins. TopMetal2 stays empty for
# the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4: VDD! over the lowest 38.8 um of
# each macro, on its pin side, and VDDARRAY! above it. Metal5 straps at a 20 um
# pitch cross both parts of every macro in either orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CONNECTION CHECK
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt]} {
    error "supply net $net is not fully connected, see $report_dir/pdn_$net.rpt"
  }
}

save_stage pdn
