# After global routing
# Repair runs here rather than in the stage, whose incremental routing
# stopped with DRT-9419 after hold repair. The nets are routed again in full
# once the repaired cells are placed.

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 3

# Slew, capacitance and setup on the routed lengths
# Hold is left to the tree's repair with its margin, since hold repair here
# stops with DRT-9419 in its own legalisation.
# Chained rebuffers are left to the next session, because removing buffers
# while the router holds its routes crashed in GlobalRouter::removeNet.
repair_design_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

# Routing again
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Antennas
# A margin of 30% on the ratio leaves room for the detailed router's own
# wiring, which differs from the global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the repair cells and diodes
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
