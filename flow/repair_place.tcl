# After timing repair at placement
# The chained rebuffers are removed and setup is repaired again without
# buffering, which would only grow new chains (one chain of 50 cost 1.2 ns).
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -sequence "unbuffer,sizeup,swap,clone"
  detailed_placement
  estimate_parasitics -placement
}

# Supplies of the cells that repair inserted
global_connect
