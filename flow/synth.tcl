# Synthesis: the platform's script with the accumulator mapped on its own
#
# ABC's area recovery lets every path grow up to the longest one that it
# maps. Mapped with the whole block, the accumulator's four 24-bit adders came
# out as carry chains of about 24 gates, since the Goertzel lanes' longest
# paths gave them room in ABC's view, which holds no wires. On route-2 the odd
# lane's chain then spread along its 1,213 um band and missed setup at slow by
# 1.365 ns. Mapped as a module of its own, the accumulator's adders keep about
# 13 levels after the bank select: 3.80 ns from the pair select register to
# odd_write_data[47] without wires at slow, against 4.80 ns.
#
# The prefix adders (frm_prefix_adder) are mapped on their own as well, through
# keep_hierarchy in their source. Their tree levels carry keep too, since ABC
# rebuilds a ripple chain from the tree even in a module of its own.
#
# The kept modules are flattened back into the top before the netlist is
# written, so every register keeps its name (u_accumulator.add_index[0]$_DFF_P_)
# and the rest of the flow, the constraints and sign-off read the same flat
# names.
set ::env(SYNTH_KEEP_MODULES) {frm_accumulator$maesteg_frm.u_accumulator}
source $::env(SCRIPTS_DIR)/synth.tcl

hierarchy -top $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
if {[llength [tee -q -s result.string select -list-mod A:blackbox %n]] != 1} {
  error "synth.tcl: the netlist still holds more than the top module"
}
tee -o $::env(REPORTS_DIR)/synth_stat_flat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
