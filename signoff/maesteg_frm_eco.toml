include = ["signoff/maesteg_frm.limits.toml", "signoff/maesteg_frm.power.toml"]
name = "maesteg_frm_eco"
design = "eco/design.json"

# The saturating revision, built by the late change on the base revision's routed database
[files]
synth = "build/flow/results/ihp-sg13g2/maesteg_frm/eco_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/maesteg_frm/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/maesteg_frm/eco/6_final.gds"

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

# Scan flops replace plain ones at the floorplan and the chains are stitched
# after global placement, so the synthesised netlist has neither
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done by the flow after synthesis"

# Ring and core crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*", "u_regs.core_acknowledge$*", "u_core_reset_sync.synced$*", "u_ring_reset_sync.synced$*"]
reason = "request, acknowledge and each domain's reset state, each into a two-stage frm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.beat*", "u_regs.response_status*", "u_regs.response_rdata*"]
reason = "request and response payloads, held from before the request or acknowledge rises until after it falls"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port reaches only its own domain's frm_reset_sync"

# Registers that synthesis merges
# Yosys merges registers whose inputs are equal (the enables and writes of
# paired banks, the copies of a select that a lane keeps for fan-out) and the
# merged register keeps one of the names, so these rest on the random runs.
[[retimed]]
registers = ["u_accumulator.bank_enable*", "u_accumulator.bank_write*", "u_accumulator.g_bank*.address*", "u_accumulator.sample_select_read*", "u_goertzel_bank.operand_*", "u_goertzel_bank.word*", "u_goertzel_bank.writing*", "u_goertzel_bank.g_lane*.word_*", "u_goertzel_bank.g_lane*.u_lane.cosine_state_high*", "u_goertzel_bank.g_lane*.u_lane.real_part*"]
reason = "synthesis merges registers with equal inputs and keeps one name for each merged register"

# Frozen against the base revision
# The overflow flag's four flops and the four clamp registers (one of each
# for each sum) are the only new clock sinks, each on a leaf of its
# accumulator band that the base tree left with room. The grid's Metal5
# stripes share their layer with signals, so only the layers above it are
# held. The specification freezes macros, pins, the
# clock tree and the grid, and counts moved cells into the limit of 400, so
# placement is not kept: moved cells are counted by the goal below.
[frozen]
start = "build/flow/results/ihp-sg13g2/maesteg_frm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_accumulator.overflow*", "u_accumulator.clamp_*"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the late change adds the sticky overflow flag, one flop for each sum (u_accumulator.overflow_even_i, _even_q, _odd_i and _odd_q), and one clamp register for each sum (u_accumulator.clamp_even_i, _even_q, _odd_i and _odd_q), as sinks on existing clock leaves of their bands"

# The specification's bound on the late change
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
