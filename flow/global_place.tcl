# After global placement

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the port buffers that this stage inserted
global_connect
