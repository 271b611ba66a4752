# Extraction of a routed stage, in a session of its own
# extract_parasitics drops the router's patches from the database in
# memory, so this session writes only the SPEF and never the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb $::env(EXTRACT_SDC)
set_thread_count $::env(NUM_CORES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
utl::info FLW 970 "extracted $::env(EXTRACT_STAGE)"
