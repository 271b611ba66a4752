# Timing repair on the global routes, in a session of its own
# Inside the routing stage, hold repair stops with DRT-9419 in the pin
# access data that the stage built. A fresh session from the saved routes
# has none, so the repair and its incremental reroutes run here. Slew and
# capacitance come first, since the stage's full reroute changes some long
# nets after its own repair of them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
