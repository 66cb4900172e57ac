yosys -import

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# KIT CELLS AND MACROS
set macro_libs {}
foreach master {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
} {
  lappend macro_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_liberty -lib $slow_lib
foreach view $macro_libs {
  read_liberty -lib $view
}

# ELABORATION
set parameters {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach setting $::env(TOP_PARAMETERS) {
    lappend parameters -G $setting
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top vpr {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top vpr

# GENERIC SYNTHESIS
synth -flatten -top vpr -noabc
opt_clean -purge

# Name every flop after the register bit that it holds, so that the netlist
# compares with the RTL register by register.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# FLOPS
# Every flop becomes the reset flop, which is then swapped for its scan
# version below. Latches, clock gates and tri-states are never inferred.
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -purge

# LOGIC
# ABC maps for delay against the functional clock period, with the port drive
# and load of the constraints. The script leaves out ABC's buffering step,
# whose buffers placement would only remove again.
set abc_constraints $build_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -liberty $slow_lib {*}$dont_use_args -constr $abc_constraints -D $::env(SYNTH_PERIOD_PS) -script $abc_script
setundef -zero
opt_clean -purge

# SCAN FLOPS
# Each reset flop becomes sg13g2_sdfrbpq_1 under its own name, with scan
# enable and scan data held low until the chains are stitched.
set scan_map $build_dir/scan_map.v
set channel [open $scan_map w]
puts $channel {module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q));
endmodule}
close $channel
techmap -map $scan_map t:sg13g2_dfrbpq_1

# CONSTANTS
# One tie cell for each value here. Placement gives each group of nearby loads
# its own copy.
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

# An output that shares its net with another port or a constant gets its own
# buffer. The netlist would otherwise join them by an assign, and OpenROAD's
# reader drops such an output port.
insbuf -buf sg13g2_buf_1 A X

# NETLIST
check -assert -mapped
tee -o $build_dir/reports/synth_stat.rpt stat -liberty $slow_lib {*}[concat {*}[lmap view $macro_libs {list -liberty $view}]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
