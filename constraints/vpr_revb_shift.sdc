source constraints/vpr_shift.sdc

# REVISION B STREAM BUDGETS
# Each delay below replaces the base one on the same clock and reference pin.
# feat_ready and cand_ready keep their base budgets.
set core_edge [at_mean_arrival clk]
set feature_inputs [get_ports {feat_valid feat_data[*] feat_last feat_mode}]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_edge -max 5.0 $feature_inputs
set_output_delay {*}$core_edge -max 5.5 $candidate_outputs
