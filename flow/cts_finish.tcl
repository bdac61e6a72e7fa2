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

# Time the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc output_arrival {inst} {
    get_property [get_pins "[string map {\\ {}} [$inst getName]]/Y"] arrival_min_rise
}

# Hang each memory on the register tree under its own clock, through a chain that starts with a small buffer beside a
# tree buffer, sharing its input, so that the tree's wires stay as the tree builder made them. A BUFx12f drives the
# memory's 25 fF clock pin, and a chain longer than 45 um gets one more buffer for each further 60 um, because a long
# wire otherwise breaks the clock transition limit. A memory's own clock gate goes into the chain just before that
# last buffer, beside the memory, since a clock gate cannot drive the pin's 25 fF within the limit.
set microns [$block getDbUnitsPerMicron]
set single_reach 45.0
set stage_length 60.0
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc chain_stages {length} {
    upvar single_reach single_reach stage_length stage_length
    expr {$length > $single_reach ? 2 + int(($length - $single_reach) / $stage_length) : 2}
}
# Build a memory's clock chain of a number of stages from beside a tree buffer, whose input net the chain shares, to
# the memory's clock pin, through its clock gate where it has one. Return the chain's buffers and nets.
proc build_chain {name index start_buffer input stages pin gate} {
    set block [ord::get_db_block]
    set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set tap_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set gate_at_tap $::env(MEMORY_CLOCK_GATE_AT_TAP)
    set pin_box [$pin getBBox]
    set core [$block getCoreArea]
    set created {}
    lassign [$start_buffer getLocation] leaf_x leaf_y
    set start_x [expr {$leaf_x + [[$start_buffer getMaster] getWidth]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set master [expr {$stage ? $pin_buffer : $tap_buffer}]
        set fraction [expr {$stages > 1 ? double($stage) / ($stages - 1) : 0.0}]
        set x [expr {round($start_x + $fraction * ([$pin_box xMin] - $start_x))}]
        set y [expr {round($leaf_y + $fraction * ([$pin_box yMin] - $leaf_y))}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

        # With MEMORY_CLOCK_GATE_AT_TAP, the clock gate takes the tap buffer's place at the chain's start, so that the
        # gate adds no stage and the memory keeps the lead of an ungated chain
        if {$gate ne "" && $gate_at_tap && $stage == 0} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect $input
            set input [[$gate findITerm GCLK] getNet]
            $input setSigType CLOCK
            $pin disconnect

            # With MEMORY_CLOCK_GATE_BUFFER, a chain buffer beside the gate takes the gate's load, so that the gate
            # drives no long wire: even at ICGx4, a gate driving half a chain of 145 um gave a 80.8 ps edge
            if {$::env(MEMORY_CLOCK_GATE_BUFFER)} {
                set buffer [odb::dbInst_create $block $pin_buffer clkbuf_memory_${index}_gate]
                set gate_x [expr {min($x + [[$gate getMaster] getWidth], [$core xMax] - [$pin_buffer getWidth])}]
                $buffer setLocation $gate_x $y
                $buffer setPlacementStatus PLACED
                set net [odb::dbNet_create $block clknet_memory_${index}_gate]
                $net setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $net
                set input $net
                lappend created $buffer $net
            }
            continue
        }
        if {$gate ne "" && !$gate_at_tap && $stage == $stages - 1} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect $input
            set input [[$gate findITerm GCLK] getNet]
            $input setSigType CLOCK
            $pin disconnect
        }
        set buffer [odb::dbInst_create $block $master clkbuf_memory_${index}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_memory_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        set input $net
        lappend created $buffer $net
    }
    $pin connect $input
    return $created
}

# Take a chain out again, and leave the memory and its clock gate as the preparation left them
proc remove_chain {created pin gate} {
    $pin disconnect
    foreach {buffer net} $created {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    if {$gate ne ""} {
        [$gate findITerm CLK] disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
    }
}

# Return the total negative hold slack at a memory's inputs, which follows the hold buffers they will need
proc memory_hold_slack {name} {
    set total 0.0
    foreach pin [get_pins "$name/*"] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return $total
}

set memory_lead $::env(MEMORY_CLOCK_LEAD)
set measured $::env(MEMORY_CLOCK_MEASURED)
set measured_step 1.0
set stage_delay $::env(MEMORY_CLOCK_STAGE_DELAY)
set gate_at_tap $::env(MEMORY_CLOCK_GATE_AT_TAP)
set index 0
set tapped_nets {}
set taps_per_net $::env(MEMORY_CLOCK_TAPS_PER_NET)
set most_levels $::env(MEMORY_CLOCK_MOST_LEVELS)
foreach entry $::memory_clocks {
    lassign $entry name net_name gate_name
    set pin [[$block findInst $name] findITerm clk]
    set pin_box [$pin getBBox]
    set gate [expr {$gate_name eq "" ? "" : [$block findInst $gate_name]}]
    set gate_stages [expr {$gate eq "" || $gate_at_tap ? 0 : 1}]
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
        if {$gate ne ""} {
            set pin [$gate findITerm CLK]
        }
        $pin connect $source
        puts "Clock tree: $name on $net_name, which has no tree"
        continue
    }

    # Spread the chain evenly from the leaf buffer to the pin, for detailed placement to legalize
    set length [expr {double($best_distance) / $microns}]
    set stages [chain_stages $length]
    set core [$block getCoreArea]
    set start_buffer $leaf_buffer
    set input [[$leaf_buffer findITerm A] getNet]

    # Start the chain further up the tree, beside an upper buffer, until the memory's clock is predicted to arrive the
    # lead before the leaf's registers. The memories' 50 ps hold time at every input is then met by the launching
    # registers' own clock-to-output delay rather than by hold buffers, and the write paths give up that lead of setup.
    # A tree net takes at most MEMORY_CLOCK_TAPS_PER_NET taps (three), and a further memory goes one level up, because
    # each tap's input pin adds to the net's transition. The chain starts at most MEMORY_CLOCK_MOST_LEVELS levels above
    # the leaf (three for the two-lane block), because the upper nets are long trunks close to the transition limit.
    set target [expr {[output_arrival $leaf_buffer] - $memory_lead}]
    set levels 0
    while {$levels < $most_levels && ([output_arrival $start_buffer] + ($stages - 1 + $gate_stages) * $stage_delay > $target
           || [llength [lsearch -all -exact $tapped_nets $input]] >= $taps_per_net)} {
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL"} break
        set start_buffer [$driver getInst]
        set input $upper
        lassign [$start_buffer getLocation] upper_x upper_y
        set length [expr {double(abs($upper_x - [$pin_box xMin]) + abs($upper_y - [$pin_box yMin])) / $microns}]
        set stages [chain_stages $length]
        incr levels
    }

    # With MEMORY_CLOCK_MEASURED, build the chain from each level up to the highest allowed, time the memory's inputs
    # for hold at the fast corner with each, and keep the start with the least total negative slack. The timing counts the
    # derate on the chain and on the registers' branches below the point where they part, which a predicted lead
    # leaves out: starting higher lengthens both branches, and the derate then takes back part of the gain.
    if {$measured} {
        set start_buffer $leaf_buffer
        set input [[$leaf_buffer findITerm A] getNet]
        set best {}
        set best_slack -inf
        set tried {}
        for {set level 0} {$level <= $most_levels} {incr level} {
            if {$level} {
                set driver [$input getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set upper [[[$driver getInst] findITerm A] getNet]
                if {$upper eq "NULL"} break
                set start_buffer [$driver getInst]
                set input $upper
            }
            if {[llength [lsearch -all -exact $tapped_nets $input]] >= $taps_per_net} continue
            lassign [$start_buffer getLocation] upper_x upper_y
            set length [expr {double(abs($upper_x - [$pin_box xMin]) + abs($upper_y - [$pin_box yMin])) / $microns}]
            set stages [chain_stages $length]
            set created [build_chain $name $index $start_buffer $input $stages $pin $gate]
            estimate_parasitics -placement
            set slack [memory_hold_slack $name]
            lappend tried [format "%d:%.1f" $level $slack]
            if {$slack > $best_slack + $measured_step} {
                set best [list $start_buffer $input $stages $length]
                set best_slack $slack
            }
            remove_chain $created $pin $gate
        }
        if {![llength $best]} {
            error "memory $name: no tree net left for its clock chain"
        }
        lassign $best start_buffer input stages length
        puts [format "Clock tree: %s total negative hold slack at the fast corner by start level %s" $name [join $tried " "]]
    }
    lappend tapped_nets $input
    build_chain $name $index $start_buffer $input $stages $pin $gate
    puts [format "Clock tree: %s by %d buffers%s from %s, %.1f um away, predicted %.1f ps against the leaf's %.1f ps" $name $stages \
        [expr {$gate eq "" ? "" : " and its clock gate"}] [$start_buffer getName] $length \
        [expr {[output_arrival $start_buffer] + ($stages - 1 + $gate_stages) * $stage_delay}] [output_arrival $leaf_buffer]]
    incr index
}

# Legalize the memory chains before any upsizing. Sized on positions from before legalization, a chain's first
# buffer drove a next stage that legalization then moved 16 um away, which gave the tree's worst pin.
detailed_placement

# Upsize the clock buffers whose loads see a slow edge on the placement estimate, one size at a time. Routing and
# extraction raised the clock transition at tree pins by up to 18 ps over this estimate (61.2 ps estimated against
# 78.9 ps at sign-off at a gated trunk), so the estimate must stay within the 70 ps limit less that much.
estimate_parasitics -placement
set upsize_slew $::env(CLOCK_UPSIZE_SLEW)
set next_size {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
    ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
for {set round 0} {$round < 3} {incr round} {
    set upsized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {![dict exists $next_size $master]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $upsize_slew} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
            incr upsized
        }
    }
    puts "Clock tree: $upsized clock buffers upsized in round $round"
    if {!$upsized} break
    estimate_parasitics -placement
}

# Swap the tree's buffers above the leaves to SLVT. In LVT the 1.5 GHz placement gave trees 10 to 20 ps later than
# release 1.3's, which the SoC's clock is balanced to, and upsizing their buffers only made them later. The leaf
# buffers stay LVT, because a tree that is SLVT throughout scales less from SS to FF than release 1.3's, which left
# no SS mean within 10 ps of release 1.3's at all three corners. The root delay below takes the tree back to the aim.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
# The buffers of a clock's first levels below its port, as many as CLOCK_LVT_ROOT_LEVELS gives for it, stay LVT as
# well: a root delay buffer adds at least 10 ps at SS, and this finer step sets the mean between its steps.
set kept_lvt {}
foreach {clock levels} $::env(CLOCK_LVT_ROOT_LEVELS) {
    set nets [list [[$block findBTerm $clock] getNet]]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend kept_lvt [$inst getName]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
}
puts "Clock tree: [llength $kept_lvt] buffers at the top of the tree kept LVT"
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        if {![regexp {^BUF.*_ASAP7_75t_L$} $name] || [drives_registers $net]} continue
        if {[lsearch -exact $kept_lvt [$driver getName]] >= 0} continue
        $driver swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
        incr swapped
    }
}
puts "Clock tree: $swapped clock buffers swapped to SLVT"
estimate_parasitics -placement

# Delay each clock at its root until the registers' mean clock arrival at the slow corner reaches release 1.3's, to
# which the SoC balances its clock. The placement estimate reads later than the routed layout, by an offset per clock.
# Buffers are added while the mean falls short of the goal, and the last one takes the size that brings the mean
# nearest to the goal, or is taken out again.
proc mean_register_latency {clock} {
    set head "($clock ^) r "
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        error "clock $clock: no register clock arrival found"
    }
    expr {$sum / $count}
}
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_DELAY_BUFFER)]
foreach {clock target} $::env(CLOCK_MEAN_TARGETS) {
    set goal [expr {$target + [dict get $::env(CLOCK_MEAN_ESTIMATE_OFFSETS) $clock]}]
    set mean [mean_register_latency $clock]
    set port_net [[$block findBTerm $clock] getNet]
    set added 0
    while {$mean < $goal && $added < 20} {
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set location [[[lindex $loads 0] getInst] getLocation]
        set buffer [odb::dbInst_create $block $root_master clkbuf_root_delay_${clock}_$added]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_root_delay_${clock}_$added]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        incr added
        estimate_parasitics -placement
        set before $mean
        set mean [mean_register_latency $clock]

        # Past the goal, give the last buffer the size that brings the mean nearest to it, or take it out again
        if {$mean > $goal} {
            set best_master [$buffer getMaster]
            set best_mean $mean
            foreach name $::env(CLOCK_ROOT_DELAY_TRIMS) {
                $buffer swapMaster [[ord::get_db] findMaster $name]
                estimate_parasitics -placement
                set trial [mean_register_latency $clock]
                if {abs($trial - $goal) < abs($best_mean - $goal)} {
                    set best_master [$buffer getMaster]
                    set best_mean $trial
                }
            }
            if {abs($before - $goal) <= abs($best_mean - $goal)} {
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $port_net
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr added -1
                set mean $before
            } else {
                $buffer swapMaster $best_master
                set mean $best_mean
                puts [format "Clock tree: %s last root delay buffer %s" $clock [$best_master getName]]
            }
            estimate_parasitics -placement
            break
        }
    }
    # Short of the goal, try the other sizes on the last buffer
    if {$added && $mean < $goal} {
        set buffer [$block findInst clkbuf_root_delay_${clock}_[expr {$added - 1}]]
        set best_master [$buffer getMaster]
        set best_mean $mean
        foreach name $::env(CLOCK_ROOT_DELAY_TRIMS) {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            set trial [mean_register_latency $clock]
            if {abs($trial - $goal) < abs($best_mean - $goal)} {
                set best_master [$buffer getMaster]
                set best_mean $trial
            }
        }
        $buffer swapMaster $best_master
        estimate_parasitics -placement
        set mean $best_mean
        puts [format "Clock tree: %s last root delay buffer %s" $clock [$best_master getName]]
    }
    puts [format "Clock tree: %s mean register arrival %.1f ps at the slow corner on the estimate, goal %.1f ps (%.1f ps routed), %d root delay buffers" \
        $clock $mean $goal $target $added]
    if {$mean > $goal + $::env(CLOCK_ROOT_DELAY_TOLERANCE)} {
        puts [format "Clock tree: %s arrives %.1f ps after its goal, which a root delay cannot take back" $clock [expr {$mean - $goal}]]
    }
}

# Time the memory inputs' hold and the ports against the built tree
estimate_parasitics -placement

# Order the scan chains by the built tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Keep the buffer or inverter at each signal port out of the repairs, because sign-off wants a buffer between every port and
# the logic, and the repairs otherwise remove or replace some of them
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "Clock tree: $port_buffers port buffers kept out of repair"

# Repair and legalize
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
