# After clock tree synthesis

source [file join [file dirname [info script]] rebuffer_chains.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAMs back on the tree, early
source [file join [file dirname [info script]] sram_clock.tcl]

# Leaves with room in the accumulator bands
# The late change adds one flop to each band on an existing leaf, and the
# fanout limit of 8 binds clock nets, so each band needs a leaf under 8 sinks.
set block [ord::get_db_block]
proc bank_box {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_accumulator.g_bank?${index}?.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getType] eq "BLOCK"} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 954 "no accumulator bank $index"
}
foreach {band upper lower} {even 0 2 odd 1 3} {
  set top [[bank_box $upper] yMin]
  set bottom [[bank_box $lower] yMax]
  set room 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $bottom || $y > $top} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      incr leaves
      if {$sinks < 8} {
        incr room
      }
    }
  }
  utl::info FLW 955 "$band accumulator band: $leaves clock leaves, $room under 8 sinks"
  if {!$room} {
    utl::error FLW 956 "$band accumulator band has no clock leaf under 8 sinks"
  }
}

# Tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree exists. The flow's SDC_FILE is unset by now.
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
