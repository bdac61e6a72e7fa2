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
# The copy stands beside that buffer and shares its input, so that the leaf's input wire stays as the tree builder made it.
# A memory further than 45 um gets a second buffer at its clock pin, because the pin's 25 fF at the end of a long wire
# breaks the clock transition limit, and one more buffer for each further 100 um.
set microns [$block getDbUnitsPerMicron]
set single_reach 45.0
set stage_length 100.0
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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

    # Spread the chain evenly from the leaf buffer to the pin, for detailed placement to legalize
    set length [expr {double($best_distance) / $microns}]
    set stages 1
    if {$length > $single_reach} {
        set stages [expr {2 + int(($length - $single_reach) / $stage_length)}]
    }
    set core [$block getCoreArea]
    set start_buffer $leaf_buffer
    set input [[$leaf_buffer findITerm A] getNet]

    # A chain of two or more starts one level further up the tree, beside the leaf buffer's own driver, so that the
    # memory's clock passes as many buffers as the registers' and its hold is not spent on a late clock
    if {$stages > 1} {
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper ne "NULL"} {
                set start_buffer [$driver getInst]
                set input $upper
                lassign [$start_buffer getLocation] upper_x upper_y
                set length [expr {double(abs($upper_x - [$pin_box xMin]) + abs($upper_y - [$pin_box yMin])) / $microns}]
                set stages [expr {2 + int(max(0.0, $length - $single_reach) / $stage_length)}]
            }
        }
    }
    lassign [$start_buffer getLocation] leaf_x leaf_y
    set start_x [expr {$leaf_x + [[$start_buffer getMaster] getWidth]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set master [expr {$stage ? $pin_buffer : [$start_buffer getMaster]}]
        set fraction [expr {$stages > 1 ? double($stage) / ($stages - 1) : 0.0}]
        set x [expr {round($start_x + $fraction * ([$pin_box xMin] - $start_x))}]
        set y [expr {round($leaf_y + $fraction * ([$pin_box yMin] - $leaf_y))}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $block $master clkbuf_memory_${index}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_memory_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        set input $net
    }
    $pin connect $input
    puts [format "Clock tree: %s by %d buffers from %s, %.1f um away" $name $stages [$start_buffer getName] $length]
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
