# After global placement: scan chains and the scan enable tree, then the port buffers back to their pins, then the
# spare cells

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
