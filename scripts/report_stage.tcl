# Timing of a layout stage in one mode

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "report_stage: $name is not set"
    }
    return [string trim $::env($name)]
}

# Corner names as sign-off gives them
set corner_names {slow SS fast FF}

# Read the libraries of both corners and the stage's database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[setting STAGE_ODB]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics: estimated from placement or global routes, or extracted for each corner
set parasitics [setting STAGE_PARASITICS]
proc load_parasitics {parasitics} {
    if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
        estimate_parasitics -$parasitics
    } else {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    }
}
load_parasitics $parasitics

# Read the SDC in the wanted mode against the built tree, and the parasitics again after its loads
set mode [setting TIMING_MODE]
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
source [setting PROJECT_SDC]
set_propagated_clock [all_clocks]
load_parasitics $parasitics

set summary [open [setting TIMING_SUMMARY] w]
puts $summary "mode $mode"
puts $summary "parasitics [file tail $parasitics]"

# Return {worst total count} of the failing ends of one side at one corner
proc slack_figures {side corner} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max 0 -digits 3}
    set worst 0.0
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr count
        }
    }
    if {$count == 0} {
        with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3}
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                set worst [expr {$count ? min($worst, $slack) : $slack}]
                incr count
            }
        }
        set count 0
    }
    list $worst $total $count
}

# Setup and hold at both corners
foreach corner $::env(CORNERS) {
    set name [dict get $corner_names $corner]
    foreach {side check} {max setup min hold} {
        lassign [slack_figures $side $corner] worst total count
        puts $summary [format "slack %s/%s/%s wns %.1f tns %.1f failing %d" $check $mode $name $worst $total $count]
        puts [format "%-5s %-6s %-3s WNS %8.1f ps  TNS %10.1f ps  %6d failing" $check $mode $name $worst $total $count]
    }
}

# Slew and load limits at both corners
foreach corner $::env(CORNERS) {
    set name [dict get $corner_names $corner]
    foreach {check option} {slew -max_slew capacitance -max_capacitance} {
        with_output_to_variable text {report_check_types $option -violators -scenes $corner}
        set count [regexp -all {\(VIOLATED\)} $text]
        puts $summary [format "electrical %s/%s/%s %d" $check $mode $name $count]
        puts [format "%-11s %-6s %-3s %d pins over the limit" $check $mode $name $count]
        if {$count} {
            puts $text
        }
    }
}

# Return each register's clock latency at a corner, midway between early and late, as {pin latency}.
# Memories and clock gates are left out, as the port budgets leave them out.
proc register_latencies {clock corner} {
    set found {}
    set head "([get_name $clock] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Return whether an instance ends a walk through logic: a register, clock gate or memory
proc is_sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# Registers on port paths, found by walking the logic from and to the ports other than clocks, resets and the static test controls
set skipped {clk ctl_clk rst_n ctl_rst_n scan_en test_mode}
set port_registers {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skipped || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$output != [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict set port_registers "[string map {\\ {}} [$inst getName]]/CLK" 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal] != $output && [$other getSigType] ni {POWER GROUND}} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
}

# Latency, spread and the port registers' distance from the mean, for each clock and corner
foreach clock [all_clocks] {
    foreach corner $::env(CORNERS) {
        set name [dict get $corner_names $corner]
        set latencies [register_latencies $clock $corner]
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_gap 0.0
        set port_count 0
        dict for {pin latency} $latencies {
            if {[dict exists $port_registers $pin]} {
                set port_gap [expr {max($port_gap, abs($latency - $mean))}]
                incr port_count
            }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $summary [format "clock %s %s registers %d mean %.1f min %.1f max %.1f spread %.1f port_registers %d port_gap %.1f" \
            [get_name $clock] $name [llength $values] $mean $low $high [expr {$high - $low}] $port_count $port_gap]
        puts [format "clock %-7s %-2s %5d registers  latency %.1f to %.1f ps, mean %.1f  %d port registers within %.1f ps of the mean" \
            [get_name $clock] $name [llength $values] $low $high $mean $port_count $port_gap]
    }
}

# Skew between registers joined by a path
with_output_to_variable text {report_clock_skew -setup}
puts $text
with_output_to_variable text {report_clock_skew -hold}
puts $text

# Worst paths
if {[info exists ::env(TIMING_REPORT)]} {
    set report [setting TIMING_REPORT]
    file delete $report
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {input_pins fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {input_pins fanout} -digits 1 >> $report
    }
}
close $summary
puts "Timing summary: [setting TIMING_SUMMARY]"
