include = ["signoff/vpr.limits.toml", "signoff/vpr.common.toml"]
design = "design.json"

[files]
synth = "build/vpr/synth.v"
odb = "build/vpr/final.odb"
gds = "build/vpr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpr_shift.sdc"]
