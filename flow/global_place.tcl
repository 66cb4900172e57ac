source flow/common.tcl

open_stage pdn
read_constraints constraints/vpr_func.sdc

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

require_constrained $report_dir/global_place_setup.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage global_place
