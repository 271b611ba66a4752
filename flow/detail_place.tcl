# After detailed placement

# Tie cells beside the SRAM pins that they hold
source [file join [file dirname [info script]] macro_ties.tcl]

# Supplies of the cells that repair inserted
global_connect
