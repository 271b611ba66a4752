# Clock buffers sized to their loads, in a session of its own
# The tree is built by odb edits, which the tree stage's own timing does not
# fully see. Sized there, route-8's tree left three SRAM clock pins on one
# buf_2 at 0.62 ns at slow, so the sizing runs in a fresh session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_sizing.tcl]

source [file join [file dirname [info script]] clock_balance.tcl]
lassign [register_spread] first mean last
utl::info FLW 948 [format "sized tree: registers %.3f to %.3f ns at slow, mean %.3f ns" $first $last $mean]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Supplies of the resized cells
# Setup and hold for the new latencies are repaired after global routing,
# with the rest. Repairing here as well put 92 hold cells on paths that the
# next setup pass could not recover (-0.689 ns on route-7's placement).
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
