include = ["signoff/vpr.limits.toml", "signoff/vpr.common.toml"]
name = "vpr_revb"
design = "design.json"

[files]
synth = "build/vpr_revb/synth.v"
odb = "build/vpr_revb/final.odb"
gds = "build/vpr_revb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpr_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpr_revb_shift.sdc"]

# PORTS
# The feature extractor moves to the west side, so the feature inputs get
# 5.0 ns outside and the candidate outputs 5.5 ns. feat_ready and cand_ready
# keep the base budgets.
[[timing.port]]
name = "feat_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cand_*"
output_ns = [0.0, 5.5]

# ECO
# The ECO moves the feature pins and buffers their nets on the routed base.
# Port names, the logic, the clock tree and the outline stay as they were.
[frozen]
start = "build/vpr/final.odb"
keep = ["ports", "clock_tree", "logic", "outline"]
