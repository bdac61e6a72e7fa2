# Clock tree preparation

# Estimate clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the memories' clock pins off their nets, so that the tree builder puts them on no macro tree of their own.
# The finishing script hangs each one on the register tree under the same net. A memory whose clock comes through
# its own clock gate is taken off at the gate's clock input instead, and keeps the gate.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "memory [$inst getName] has no clock pin on a net"
    }
    set gate ""
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[llength [[$pin getNet] getITerms]] != 2} {
            error "memory [$inst getName]: its clock gate [$gate getName] drives more than the memory"
        }
        set pin [$gate findITerm CLK]
        if {[$pin getNet] eq "NULL"} {
            error "memory [$inst getName]: its clock gate [$gate getName] has no clock input on a net"
        }
        set gate [$gate getName]
    }
    lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName] $gate]
    $pin disconnect
}
puts "Clock tree: [llength $::memory_clocks] memory clock pins taken off before the tree,\
    [llength [lsearch -all -not -exact -index 2 $::memory_clocks {}]] of them at their clock gates"
