# After global placement: scan chains and the scan enable tree, then the port buffers back to their pins

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
