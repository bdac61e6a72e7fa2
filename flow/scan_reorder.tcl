# Scan chain order by clock arrival

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set skew_step $::env(SCAN_REORDER_SKEW_STEP)

# Take each register's clock arrival at the fast corner from the built tree
set ::arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    dict set ::arrivals [get_full_name $pin] [get_property $pin arrival_min_rise]
}
proc arrival {inst} {
    set key "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $::arrivals $key]} {
        error "scan reorder: no clock arrival at $key"
    }
    dict get $::arrivals $key
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the index of the member of a list of {x y item} nearest to a point
proc nearest_index {points x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Return the members of a list of {x y item} in nearest-neighbour order from a point
proc nearest_order {points x y} {
    set ordered {}
    while {[llength $points]} {
        set best [nearest_index $points $x $y]
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend ordered [lindex $point 2]
        lassign $point x y
    }
    return $ordered
}

# Follow a chain from its scan input to its scan output, and return its registers in order
proc chain_registers {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set registers {}
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            error "scan reorder: chain $index has [llength $loads] scan loads after [llength $registers] registers"
        }
        set load [lindex $loads 0 0]
        if {[string match *BTerm* $load]} {
            return $registers
        }
        lappend registers [$load getInst]
        set net [[[$load getInst] findITerm QN] getNet]
    }
}

# Remove buffers and inverters left without loads, and their nets, back towards the driver
proc sweep_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Order each chain by leaf clock net, the leaves from the latest clock arrival down, so that a register takes its scan
# input from one on the same leaf or from one whose clock arrives later. Leaves whose arrivals lie within one skew step
# are taken in nearest-neighbour order, to keep the scan wires short.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set totals {same 0 earlier 0 later 0 removed 0}
set worst_later 0.0
for {set index 0} {$index < $chains} {incr index} {
    set registers [chain_registers $index]
    set head [[[lindex $registers 0] findITerm SI] getNet]
    set output_buffer [$block findInst scan_output_buffer_$index]
    if {$output_buffer eq "NULL"} {
        error "scan reorder: chain $index has no scan output buffer"
    }

    # Group the registers by leaf net, with the leaf's mean arrival
    set leaves [dict create]
    foreach inst $registers {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {arrival $inst}]] / [llength $members]}]
        lappend groups [list $mean $members]
    }
    set groups [lsort -real -decreasing -index 0 $groups]

    # Walk the leaves in bins of one skew step, nearest first inside a bin
    lassign [location [$block findInst scan_input_buffer_$index]] x y
    set order {}
    while {[llength $groups]} {
        set top [lindex $groups 0 0]
        set bin {}
        set rest {}
        foreach group $groups {
            if {[lindex $group 0] > $top - $skew_step} {
                lappend bin $group
            } else {
                lappend rest $group
            }
        }
        set groups $rest
        while {[llength $bin]} {
            set candidates {}
            set position 0
            foreach group $bin {
                foreach inst [lindex $group 1] {
                    lappend candidates [list {*}[location $inst] $position]
                }
                incr position
            }
            set next [lindex $candidates [nearest_index $candidates $x $y] 2]
            set members [lindex $bin $next 1]
            set bin [lreplace $bin $next $next]
            set members [nearest_order [lmap inst $members {list {*}[location $inst] $inst}] $x $y]
            lappend order {*}$members
            lassign [location [lindex $members end]] x y
        }
    }

    # End the chain on its register nearest the scan output buffer, so that the path to the pin stays short within
    # the test budget of 30% of the core period
    lassign [location $output_buffer] x y
    set last [nearest_index [lmap inst $order {list {*}[location $inst] $inst}] $x $y]
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch the new order between the chain's scan input and its output buffer
    set old_nets {}
    set net $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [$pin getNet]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set pin [$output_buffer findITerm A]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $net
    foreach old $old_nets {
        set before [llength [$block getInsts]]
        sweep_unloaded $old
        dict incr totals removed [expr {$before - [llength [$block getInsts]]}]
    }

    # Count the hops by the clock arrivals at their two ends
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            set skew [expr {[arrival $inst] - [arrival $previous]}]
            if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                dict incr totals same
            } elseif {$skew > 0} {
                dict incr totals later
                set worst_later [expr {max($worst_later, $skew)}]
            } else {
                dict incr totals earlier
            }
        }
        set previous $inst
    }
}
puts [format "Scan reorder: %d chains, hops on one leaf %d, to an earlier leaf %d, to a later leaf %d (at most %.1f ps later), %d buffers removed" \
    $chains [dict get $totals same] [dict get $totals earlier] [dict get $totals later] $worst_later [dict get $totals removed]]
write_scan_chains $::env(SCAN_CHAIN_FILE)
