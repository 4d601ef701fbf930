include = "signoff/bhs_top.limits.toml"
design = "designs/bhs_top.json"

[files]
synth = "build/bhs_top/1_synth.v"
odb = "build/bhs_top/6_final.odb"
gds = "build/bhs_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
