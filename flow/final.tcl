source flow/common.tcl

open_stage eco_diodes
set ::clock_tree_built 1
read_constraints $func_sdc

# PLACEMENT
check_placement -verbose

# SUPPLY CONNECTIONS
# Fill, decap and antenna cells count too. A supply pin that global_connect
# missed is an open in LVS even where the router saw nothing wrong.
set block [ord::get_db_block]
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] of $supply_pins supply pins are off a net of their kind: [lrange $open_pins 0 9]"
}
puts "supply pins: $supply_pins, all on a net of their kind"

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/final_$net.rpt]} {
    error "supply net $net is not fully connected, see $report_dir/final_$net.rpt"
  }
}

# DATABASE AND LAYOUT
save_stage final
write_def $build_dir/final.def

# NETLISTS
# Fill and decap cells connect to nothing but the supplies, so only the
# netlist with supply pins keeps them.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# CONSTRAINTS
write_sdc -no_timestamp $build_dir/final.sdc
