include = "signoff/maesteg_frm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/maesteg_frm/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/maesteg_frm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/maesteg_frm/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/maesteg_frm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maesteg_frm.sdc"]
