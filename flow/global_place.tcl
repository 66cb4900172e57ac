source flow/common.tcl

open_stage pdn
read_constraints constraints/vpr_func.sdc

# GLOBAL PLACEMENT
# A 70% target keeps each distance slice's XOR and popcount close under its
# macro's pin edge. At 60% the slices spread along the channel and the long
# wires cost about 1.5 ns on the node slices.
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven

require_constrained $report_dir/global_place_setup.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage global_place
