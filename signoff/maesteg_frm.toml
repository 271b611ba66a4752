include = "signoff/maesteg_frm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/maesteg_frm/base/1_2_yosys.v"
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

# Scan ports in functional mode
# The locked budgets cover them only in shift. In func they are held by the
# front end like the streams, so they get the stream budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
