include = ["signoff/vpr_111.limits.toml", "signoff/vpr.common.toml"]
design = "grade/vpr_111_design.json"

[files]
synth = "build/vpr_111/synth.v"
odb = "build/vpr_111/final.odb"
gds = "build/vpr_111/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpr_111_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpr_111_shift.sdc"]

# BASE SLOT
# The grade is built from synthesis, so only its ports, pin shapes, pin order
# and outline are held to the base's final layout.
[frozen]
start = "build/vpr/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
