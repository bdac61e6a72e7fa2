# Clock tree report

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc progress {text} {
    puts "clock_report: $::corner: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Return the worst slew over the pins and where, with the pins above the limit
proc slew_figures {pins limit} {
    set worst 0.0
    set over {}
    set where ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    list [llength $pins] $worst $over $where
}

# Return the clk registers found by walking the logic from a port's net, forward for an input and back for an output
proc port_registers {net_name forward registers} {
    set found {}
    set seen {}
    set pending [list $net_name]
    set side [expr {$forward ? "output" : "input"}]
    while {[llength $pending]} {
        set pending [lassign $pending net_name]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
            if {[get_property $pin direction] eq $side} continue
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {[dict exists $::sequential $name]} {
                if {[dict exists $registers $name]} {
                    dict set found $name 1
                }
                continue
            }
            if {[get_property $inst is_clock_gate]} continue
            foreach other [get_pins -quiet -of_objects $inst -filter "direction == $side"] {
                set other_net [get_nets -quiet -of_objects $other]
                if {$other_net ne ""} {
                    lappend pending [get_full_name $other_net]
                }
            }
        }
    }
    dict keys $found
}

proc run {} {
    set ::corner [string toupper [setting CLOCK_CORNER]]
    if {$::corner ni {SS FF TT}} {
        error "unknown corner $::corner, expected SS, FF or TT"
    }
    set flow_home [setting FLOW_HOME /opt/orfs/flow]
    set project [setting PROJECT_DIR [file normalize [file join [file dirname [info script]] ..]]]
    set def_file [need_file [setting CLOCK_DEF]]
    set parasitics [setting CLOCK_PARASITICS]
    set report_file [setting CLOCK_REPORT]
    set clock_name clk
    set port_limit 30.0
    set slew_limit 60.0
    set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}

    # Read the kit's views
    progress "reading LEF and Liberty"
    set lef_dir $flow_home/platforms/asap7/lef
    set lib_dir $flow_home/platforms/asap7/lib/NLDM
    read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need_file $lef_dir/$memory.lef]
    }
    suppress_message STA 1212
    # Take the oldest library of each group, because SIMPLE_RVT_FF has a second, later one with the same cells.
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$::corner\_nldm_*.lib*]]
            if {![llength $libraries]} {
                error "no $group $vt library for $::corner in $lib_dir"
            }
            read_liberty [lindex $libraries 0]
        }
    }
    foreach memory $memories {
        read_liberty [need_file $lib_dir/$memory.lib]
    }

    # Read the layout and its parasitics
    progress "reading $def_file"
    read_def $def_file
    set block [ord::get_db_block]
    set ::macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set ::macros [string map {\\ {}} [$inst getName]] 1
        }
    }
    if {$parasitics eq "placement"} {
        progress "estimating parasitics from placement"
        source [need_file $flow_home/platforms/asap7/setRC.tcl]
        estimate_parasitics -placement
    } else {
        progress "reading $parasitics"
        read_spef [need_file $parasitics]
    }

    # Read the constraints against the built tree
    progress "reading the constraints"
    set ::env(SDC_MODE) [setting CLOCK_MODE func]
    set ::clock_tree_built 1
    source [need_file $project/constraints/euporie_swa.sdc]
    set_propagated_clock [all_clocks]
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        error "no clock $clock_name in the constraints"
    }
    set period [get_property $clock period]

    # Walk the tree from the clock port
    progress "walking the tree of $clock_name"
    set bterm [$block findBTerm $clock_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $clock_name"
    }
    set groups {buffers {} gates {} registers {} macros {} other {}}
    set buffer_count 0
    set pending [list [[$bterm getNet] getName]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net_name]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [$pin instance]
            set name [get_full_name $inst]
            set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
            if {[dict exists $::macros $name]} {
                dict lappend groups macros $pin
            } elseif {[get_property $inst is_clock_gate]} {
                dict lappend groups gates $pin
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend groups registers $pin
                continue
            } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                dict lappend groups buffers $pin
                incr buffer_count
            } else {
                dict lappend groups other $pin
            }
            foreach output $outputs {
                if {[sta::is_clock $output]} {
                    set net [get_nets -quiet -of_objects $output]
                    if {$net ne ""} {
                        lappend pending [get_full_name $net]
                    }
                }
            }
        }
    }
    set built [expr {$buffer_count > 0}]

    # Insertion delay at the registers, midway between early and late
    progress "measuring the clock arrival at the registers"
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $::macros $name] || [get_property $inst is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict set registers $name [expr {($early + $late) / 2.0}]
    }
    if {![dict size $registers]} {
        error "no register is clocked by $clock_name"
    }
    set arrivals [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]

    # Registers on port paths
    progress "finding the registers on port paths"
    set ::sequential $::macros
    foreach inst [all_registers -cells] {
        dict set ::sequential [get_full_name $inst] 1
    }
    set on_ports {}
    foreach bterm [$block getBTerms] {
        if {![string match in_* [$bterm getName]] && ![string match out_* [$bterm getName]]} continue
        if {[$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        foreach name [port_registers [[$bterm getNet] getName] $forward $registers] {
            dict set on_ports $name [expr {[dict get $registers $name] - $mean}]
        }
    }
    set ranked [lsort -real -decreasing -index 2 [lmap {name offset} $on_ports {list $name $offset [expr {abs($offset)}]}]]
    set port_low 0.0
    set port_high 0.0
    set port_failures {}
    dict for {name offset} $on_ports {
        set port_low [expr {min($port_low, $offset)}]
        set port_high [expr {max($port_high, $offset)}]
        if {abs($offset) > $port_limit} {
            lappend port_failures $name $offset
        }
    }

    # Results
    set lines {}
    lappend lines "Corner $::corner, layout $def_file"
    lappend lines "parasitics [expr {$parasitics eq "placement" ? "estimated from placement" : $parasitics}]"
    lappend lines [format "clock %s, period %.1f ps, %s, %d buffers and inverters, %d clock gates" $clock_name $period \
        [expr {$built ? "tree built" : "NO TREE (ideal clock)"}] $buffer_count [llength [dict get $groups gates]]]
    lappend lines [format "  %-26s %8s %8s %8s %8s" "" count mean min max]
    lappend lines [format "  %-26s %8d %8.1f %8.1f %8.1f" "insertion delay (ps)" [llength $arrivals] $mean $earliest $latest]
    lappend lines [format "  %-26s %8s %8.1f" "skew (ps)" "" [expr {$latest - $earliest}]]
    lappend lines [format "  %-26s %8d %8s %8.1f %8.1f   limit +-%.0f" "port registers from mean" [dict size $on_ports] "" \
        $port_low $port_high $port_limit]
    lappend lines [format "  %-26s %8s %8s %8s   %s" "clock slew (ps)" pins worst "> [format %.0f $slew_limit]" "worst pin"]
    set slew_worst 0.0
    set slew_over {}
    set register_over 0
    set register_worst 0.0
    foreach {group label} {buffers "buffer inputs" gates "clock gate inputs" registers "register clock pins" macros "memory clock pins" other "other cells"} {
        lassign [slew_figures [dict get $groups $group] $slew_limit] count worst over where
        if {!$count} continue
        lappend lines [format "  %-26s %8d %8.1f %8d   %s" "  $label" $count $worst [llength $over] $where]
        set slew_worst [expr {max($slew_worst, $worst)}]
        lappend slew_over {*}$over
        if {$group eq "registers"} {
            set register_over [llength $over]
            set register_worst $worst
        }
    }
    lappend lines [format "figures %s insertion_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f port_spread_ps %.1f slew_ps %.1f tree_slew_ps %.1f" \
        $::corner $mean $earliest $latest [expr {$latest - $earliest}] [expr {max(-$port_low, $port_high)}] $register_worst $slew_worst]
    foreach entry [lrange $ranked 0 4] {
        lassign $entry name offset
        lappend lines [format "  port register %+7.1f ps  %s" $offset $name]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 [expr {$::corner eq "TT" ? $slew_over : {}}]] 0 9] {
        lassign $entry name slew
        lappend lines [format "  clock slew %7.1f ps  %s" $slew $name]
    }

    # Verdict
    set failures {}
    if {!$built} {
        lappend failures "the clock tree of $clock_name is not built"
    }
    if {![dict size $on_ports]} {
        lappend failures "no register was found on the in_* and out_* port paths"
    }
    if {[llength $port_failures]} {
        lappend failures "[expr {[llength $port_failures] / 2}] port registers are more than [format %.0f $port_limit] ps from the mean arrival"
    }
    # Hold only the register clock pins to the slew limit, at the typical corner, as sign-off does.
    if {$::corner eq "TT" && $register_over} {
        lappend failures "$register_over register clock pins have a slew above [format %.0f $slew_limit] ps"
    }
    if {$::corner eq "TT" && [llength $slew_over] > $register_over} {
        lappend lines "NOTE [expr {[llength $slew_over] - $register_over}] buffer, gate or memory pins are above [format %.0f $slew_limit] ps, where the limit holds for register clock pins only"
    }
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    if {![llength $failures]} {
        lappend lines "PASS"
    }

    set output [open $report_file w]
    puts $output [join $lines "\n"]
    close $output
    puts [join $lines "\n"]
    expr {[llength $failures] ? 1 : 0}
}

set ::corner "-"
if {[catch {run} status]} {
    puts "clock_report: $::corner: FAIL, $status"
    exit 2
}
exit $status
