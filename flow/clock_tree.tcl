# After clock tree synthesis

source [file join [file dirname [info script]] rebuffer_chains.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Registers off the branch nets, and leaves within the fanout limit
source [file join [file dirname [info script]] clock_fanout.tcl]

# Leaves with room in the accumulator bands
source [file join [file dirname [info script]] band_leaves.tcl]

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree exists. The flow's SDC_FILE is unset by now.
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_clock_latency -clock core_clk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Data edges within a bound of the flow's own
# Liberty allows edges of over 2 ns, and release 1.0's worst path had an
# a21o_1 driving 0.27 pF of wire with a 1.69 ns edge. repair_design now
# buffers such nets while their cells can still move.
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
repair_design_helper

# Timing repair at both corners
repair_timing_helper
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Supplies of the tree and repair cells
global_connect
