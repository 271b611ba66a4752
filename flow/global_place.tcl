# After global placement

# SRAM read registers
source [file join [file dirname [info script]] sram_registers.tcl]

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the port buffers that this stage inserted
global_connect
