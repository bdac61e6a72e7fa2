# Clock tree finishing

set block [ord::get_db_block]

# Return the nets of the tree under a net, through its buffers and inverters but not through clock gates.
# Each is flagged if it drives a flop and is not inverted.
proc tree_nets {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$parity ^ [string match INV* $master]}]]
                }
            } elseif {[regexp {^S?DFF?} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf [expr {!$parity}]
            }
        }
        lappend found [list $net $leaf]
    }
    return $found
}

# Hang each memory on the register tree under its own clock, through a copy of the leaf buffer nearest to its clock pin.
# The copy shares that buffer's input, so the memory is clocked with the registers, and its large clock pin loads no leaf.
set index 0
foreach entry $::memory_clocks {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm clk]
    set pin_box [$pin getBBox]
    set source [$block findNet $net_name]
    set leaf_buffer ""
    set best_distance inf
    foreach item [tree_nets $source] {
        lassign $item net leaf
        if {!$leaf} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set location [[$iterm getInst] getLocation]
                set distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
                if {$distance < $best_distance} {
                    set leaf_buffer [$iterm getInst]
                    set best_distance $distance
                }
            }
        }
    }
    if {$leaf_buffer eq ""} {
        $pin connect $source
        puts "Clock tree: $name on $net_name, which has no tree"
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "Clock tree: $name beside [$leaf_buffer getName]"
    incr index
}

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
