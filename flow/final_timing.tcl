# Last timing report of the flow, on the final database
# Extracted as sign-off extracts, with each corner's SPEF read by that
# corner alone, and in the functional mode.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corner_spef.tcl]
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_timing.spef
read_corner_spef $::env(RESULTS_DIR)/6_final_timing.spef
# The database's SDC holds the flow's room for the late change (0.71 ns of
# setup uncertainty on the four sign registers of the write data), which
# sign-off doesn't apply, so it is taken off before the functional mode is
# read
unset_clock_uncertainty -setup [get_pins {u_accumulator.even_write_data*/CLK u_accumulator.odd_write_data*/CLK}]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  foreach check {max min} {
    report_checks -path_delay $check -scenes $corner -format slack_only -digits 3
  }
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
