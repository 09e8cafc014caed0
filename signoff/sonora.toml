include = "signoff/sonora.limits.toml"
design = "designs/sonora.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/sonora_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sonora_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/sonora_capture.sdc"]
