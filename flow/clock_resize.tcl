# Clock buffers sized to their loads, in a session of its own
# The tree stage hangs the SRAMs and the split leaves on the tree by odb
# edits, and its own timing did not see those nets' new loads. Sized there,
# route-8's tree left three SRAM clock pins on one buf_2 at 0.62 ns at slow.
# A fresh session of the tree stage's database reads them in full, so the
# sizing runs here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_sizing.tcl]

# Delay chains shortened against the sized tree
source [file join [file dirname [info script]] clock_balance.tcl]

# SRAMs hung on the balanced tree again
# The tree stage chose each SRAM's net on the unsized tree's arrivals; on
# route-9 the SRAMs came 0.33 ns late to 0.31 ns early against their read
# registers, where the target is 0.35 ns early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
source [file join [file dirname [info script]] sram_clock.tcl]

# The new loads sized for
source [file join [file dirname [info script]] clock_sizing.tcl]
lassign [register_spread] first mean last
utl::info FLW 948 [format "sized and balanced tree: registers %.3f to %.3f ns at slow, mean %.3f ns" $first $last $mean]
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
