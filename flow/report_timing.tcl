# Timing of a saved stage in the functional mode, setup at slow and hold at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt
sta::redirect_file_begin $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
sta::redirect_file_end
puts "timing report in $report"
