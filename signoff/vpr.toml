include = "signoff/vpr.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
