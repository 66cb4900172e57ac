source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# CORNER
# Each session loads one corner, because with several loaded the fast model
# takes the slow corner's clock-to-output. Parasitics come from the kit's
# nominal extraction rules, scaled 12% up for slow and down for fast as the
# sign-off timing does.
set corner $::env(VIEW_CORNER)
set corner_settings {
  slow    {slow_1p08V_125C slow_1p08V_125C 1.12}
  typical {typ_1p20V_25C   typ_1p20V_25C   1.00}
  fast    {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_settings $corner] cell_corner macro_corner rc_scale

define_corners $corner
read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$macro_corner.lib
}
read_db $build_dir/final.odb

# PARASITICS
# write_spef leaves no file when nothing was extracted, which an earlier
# run's SPEF must not hide.
set spef_file $view_dir/vpr_$corner.spef
file delete -force $spef_file
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Only the capacitance follows the corner, as in the repair round's and the
# sign-off parasitics; the resistance stays nominal.
adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
write_spef $spef_file
if {![file exists $spef_file]} {
  error "no parasitics extracted from $build_dir/final.odb"
}

# CONSTRAINTS
# The model is written without the SDC's driving cell, whose slew would be
# built into every input arc. The run-time copy drops that line and must
# find it, so that a renamed command is not silently kept.
set channel [open $func_sdc]
set sdc_text [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $sdc_text "" sdc_text]
if {$dropped != 1} {
  error "$func_sdc: expected one set_driving_cell line, found $dropped"
}
set view_sdc $view_dir/vpr_func_no_drive.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
read_constraints $view_sdc
read_spef -corner $corner $spef_file

# TIMING MODEL
set liberty_file $view_dir/vpr_$corner.lib
write_timing_model -scene $corner -library_name vpr_$corner -cell_name vpr $liberty_file
puts "$corner: [file size $spef_file] bytes of SPEF, [file size $liberty_file] bytes of Liberty"
