include = "signoff/bhs_channel.limits.toml"
design = "designs/bhs_channel.json"

[files]
synth = "build/bhs_channel/1_synth.v"
odb = "build/bhs_channel/6_final.odb"
gds = "build/bhs_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
