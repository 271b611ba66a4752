# Hand-off views of the routed block, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics
# The platform's extraction rules hold one process corner. Each corner's SPEF
# is that extraction with sign-off's capacitance scale, as the flow reads it.
source [file join [file dirname [info script]] corner_spef.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/maesteg_frm.spef
read_corner_spef $views/maesteg_frm.spef

# Constraints of this mode, after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
write_sdc -no_timestamp $views/maesteg_frm_$mode.sdc

# Timing model
# The port driver's delay would be counted into every arc of the model, so the
# model is written with ideal input edges and the chip's own drivers time it.
if {$mode eq "func"} {
  set_input_transition 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name maesteg_frm_$corner $views/maesteg_frm_$corner.lib
}

# Abstract and netlist, once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/maesteg_frm.lef
  write_verilog $views/maesteg_frm.v
}
