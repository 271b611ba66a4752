# After global routing and its repair

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Rebuffer chains from setup repair, then setup again without buffering
global_route -start_incremental
if {[remove_rebuffer_chains]} {
  estimate_parasitics -global_routing
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_unchain.rpt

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
