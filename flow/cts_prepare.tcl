# Clock tree preparation

# Estimate clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the memories' clock pins off their nets, so that the tree builder puts them on no macro tree of their own.
# The finishing script hangs each one on the register tree under the same net.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "memory [$inst getName] has no clock pin on a net"
    }
    lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [llength $::memory_clocks] memory clock pins taken off before the tree"
