# Timing repair on the global routes, in a session of its own
# Inside the routing stage, hold repair stops with DRT-9419 in the pin
# access data that the stage built, and incremental global routing after the
# repair stopped with GRT-0228 (an edge usage of 65535). A fresh session
# repairs, and then routes every net globally again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] rebuffer_chains.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design_helper
repair_timing_helper
if {[remove_rebuffer_chains]} {
  estimate_parasitics -global_routing
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}
detailed_placement
check_placement -verbose
global_connect

# Routing again, then antennas
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_hold_antennas.log
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
