# Maesteg-FRM sign-off limits, as the specification gives them

kind = "block"
kit = "ihp-sg13g2"

# About 33,000 cells are planned; the bar is twice that
cells = 66000

[limits]
ir_drop_pct = 3.0

# Power is judged on the whole workload run, firmware's loading over the
# ring included, at typical in the functional mode
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Ring/core handshake and asynchronous resets are bounded by one core period
max_delay_ns = 6.25

# Functional clocks. Release 1.2 is the 160 MHz speed grade of the block
# (142 MHz up to release 1.1)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift runs both clock ports at 50 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 1.0]

# Receive and transmit streams, on core_clk
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

# Test sequencer, on core_clk
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 50.0

# Scan shift, 40% of the 50 MHz period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Analysis of a 48-tone measurement, from the end of averaging to seq_done
[[goal]]
figure = "bench_analysis_cycles"
max = 16600

# Outline fixed at RTL freeze: die of 2,355.84 x 1,481.76 um around a core
# of 2,335.68 x 1,459.08 um, 1.6:1 at 52% of the placed scan design
[[goal]]
figure = "die_area_um2"
min = 3490780
max = 3490800

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61

# Power recovery of release 1.1: at most 29.0 mW on the workload, 25% below
# the 38.65 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 29.0
