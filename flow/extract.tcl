source flow/common.tcl

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast corners take them
# 12% high and low, as sign-off does. Extraction drops the router's patches
# from the wires in memory, so it runs in a session of its own.
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/${stage}_slow.spef
set down [expr {0.88 / 1.12}]
adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down
write_spef $build_dir/${stage}_fast.spef
