# After global placement

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the port buffers that this stage inserted
global_connect

# Scan port buffers are kept from repair, whose unbuffering would take them
# out again. Global connection skips such cells, so they are marked after it.
foreach buffer $::scan_port_buffers {
  $buffer setDoNotTouch 1
}
