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
    puts "clock_report: $::corner $::mode: $text"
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
        if {![string is double -strict $slew] || $slew <= 0.0} {
            incr ::untimed
            continue
        }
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

# Return the clock arrival at each register of a clock, midway between early and late
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $::macros $name] || [get_property $inst is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
            incr ::unreached
            continue
        }
        dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
    return $arrivals
}

# Return the input pins of a clock tree from a net, by the kind of cell they are on
proc walk_tree {net_name} {
    set groups {buffers {} inverters {} gates {} registers {} macros {} other {}}
    set pending [list $net_name]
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
            } elseif {[get_property $inst is_inverter]} {
                dict lappend groups inverters $pin
            } elseif {[get_property $inst is_buffer]} {
                dict lappend groups buffers $pin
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
    return $groups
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
    set register_limit 60.0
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
    progress "reading the constraints in $::mode mode"
    set ::env(SDC_MODE) $::mode
    set ::clock_tree_built 1
    # Take the grade's constraints from GRADE_SDC, else the 1.5 GHz grade's
    set sdc_file $project/constraints/euporie_swa_1g5.sdc
    if {[info exists ::env(GRADE_SDC)]} {
        set sdc_file $::env(GRADE_SDC)
    }
    source [need_file $sdc_file]
    set_propagated_clock [all_clocks]
    if {![info exists clock_transition]} {
        error "the constraints set no clock transition limit (clock_transition)"
    }
    set slew_limit $clock_transition
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        error "no clock $clock_name in the constraints"
    }
    set period [get_property $clock period]

    # Walk each tree from its clock port, and sort its pins by the kind of cell
    set trees {}
    foreach tree_clock [all_clocks] {
        set name [get_name $tree_clock]
        progress "walking the tree of $name"
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port $name"
        }
        dict set trees $name [walk_tree [[$bterm getNet] getName]]
    }
    set groups [dict get $trees $clock_name]
    set buffer_count [expr {[llength [dict get $groups buffers]] + [llength [dict get $groups inverters]]}]
    set built [expr {$buffer_count > 0}]

    # Insertion delay at the registers of each clock, midway between early and late
    progress "measuring the clock arrival at the registers"
    set insertion {}
    set ::unreached 0
    foreach tree_clock [all_clocks] {
        set name [get_name $tree_clock]
        set arrivals [register_arrivals $tree_clock]
        if {![dict size $arrivals]} {
            error "no register is clocked by $name"
        }
        dict set insertion $name $arrivals
    }
    if {$::unreached} {
        progress "$::unreached register clock pins have no arrival in this mode"
    }
    set registers [dict get $insertion $clock_name]
    set arrivals [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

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
    lappend lines "Corner $::corner, mode $::mode, layout $def_file"
    lappend lines "parasitics [expr {$parasitics eq "placement" ? "estimated from placement" : $parasitics}]"
    set ::untimed 0
    set slew_over {}
    set register_over 0
    set register_worst 0.0
    set slew_worst 0.0
    set figures {}
    set insertion_failures {}
    set insertion_reference [dict create]
    set insertion_tolerance 10.0
    if {[info exists ::env(CLOCK_INSERTION_REFERENCE)] && [string trim $::env(CLOCK_INSERTION_REFERENCE)] ne ""} {
        foreach {corner name value} $::env(CLOCK_INSERTION_REFERENCE) {
            dict set insertion_reference $corner $name $value
        }
        set insertion_tolerance $::env(CLOCK_INSERTION_TOLERANCE)
    }
    dict for {name groups} $trees {
        set period [get_property [get_clocks $name] period]
        set count [expr {[llength [dict get $groups buffers]] + [llength [dict get $groups inverters]]}]
        set values [dict values [dict get $insertion $name]]
        set clock_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        lappend lines [format "clock %s, period %.1f ps, %s, %d buffers and inverters, %d clock gates" $name $period \
            [expr {$count ? "tree built" : "NO TREE (ideal clock)"}] $count [llength [dict get $groups gates]]]
        lappend lines [format "  %-26s %8s %8s %8s %8s" "" count mean min max]
        lappend lines [format "  %-26s %8d %8.1f %8.1f %8.1f" "insertion delay (ps)" [llength $values] $clock_mean $earliest $latest]
        lappend lines [format "  %-26s %8s %8.1f" "skew (ps)" "" [expr {$latest - $earliest}]]
        if {$name eq $clock_name} {
            lappend lines [format "  %-26s %8d %8s %8.1f %8.1f   limit +-%.0f" "port registers from mean" [dict size $on_ports] "" \
                $port_low $port_high $port_limit]
        }
        lappend lines [format "  %-26s %8s %8s %8s   %s" "clock slew (ps)" pins worst "> [format %.0f $slew_limit]" "worst pin"]
        set clock_worst 0.0
        foreach {group label} {buffers "buffer inputs" inverters "inverter inputs" gates "clock gate inputs" \
                registers "register clock pins" macros "memory clock pins" other "other cells"} {
            lassign [slew_figures [dict get $groups $group] $slew_limit] count worst over where
            if {!$count} continue
            lappend lines [format "  %-26s %8d %8.1f %8d   %s" "  $label" $count $worst [llength $over] $where]
            set clock_worst [expr {max($clock_worst, $worst)}]
            lappend slew_over {*}$over
            if {$group eq "registers"} {
                set register_worst [expr {max($register_worst, $worst)}]
                foreach pin [dict get $groups registers] {
                    if {[get_property $pin slew_max] > $register_limit} {
                        incr register_over
                    }
                }
            }
        }
        set slew_worst [expr {max($slew_worst, $clock_worst)}]
        lappend figures [format "%s insertion_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f tree_slew_ps %.1f" \
            $name $clock_mean $earliest $latest [expr {$latest - $earliest}] $clock_worst]

        # Compare the mean insertion delay in func mode with the reference that the SoC's clock is balanced to
        if {$::mode eq "func" && [dict exists $insertion_reference $::corner $name]} {
            set reference [dict get $insertion_reference $::corner $name]
            set difference [expr {$clock_mean - $reference}]
            lappend lines [format "  %-26s %8s %8.1f %8s   reference %.1f, difference %+.1f, limit +-%.0f" "mean insertion against" "" \
                $clock_mean "" $reference $difference $insertion_tolerance]
            lappend figures [format "%s insertion_reference_ps %.1f insertion_difference_ps %+.1f" $name $reference $difference]
            if {abs($difference) > $insertion_tolerance} {
                lappend insertion_failures [format "%s mean insertion delay %.1f ps is %+.1f ps from the reference %.1f ps, beyond +-%.0f ps" \
                    $name $clock_mean $difference $reference $insertion_tolerance]
            }
        }
    }
    # Named clock nets, each with its driver and the worst transition at its loads
    set net_figures {}
    foreach net_name [expr {[info exists ::env(CLOCK_NETS)] ? $::env(CLOCK_NETS) : ""}] {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} {
            error "no net $net_name in $def_file"
        }
        set drivers {}
        set loads {}
        set register_loads 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            } else {
                lappend loads $pin
                incr register_loads [get_property $pin is_register_clock]
            }
        }
        if {[llength $drivers] != 1 || ![llength $loads]} {
            error "net $net_name has [llength $drivers] drivers and [llength $loads] loads"
        }
        set driver [lindex $drivers 0]
        set driver_slew [get_property $driver slew_max]
        set worst -1.0
        set where ""
        foreach pin $loads {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
        set cell [get_property [[$driver instance] cell] name]
        if {$worst <= 0.0 || ![string is double -strict $driver_slew]} {
            lappend lines [format "net %s, driven by %s (%s), %d loads, %d register clock pins: no transition in this mode" \
                $net_name [get_full_name $driver] $cell [llength $loads] $register_loads]
            lappend net_figures [format "net %s loads %d registers %d slew_ps none" $net_name [llength $loads] $register_loads]
            continue
        }
        lappend lines [format "net %s, driven by %s (%s), %d loads, %d register clock pins" \
            $net_name [get_full_name $driver] $cell [llength $loads] $register_loads]
        lappend lines [format "  worst transition %.1f ps at %s, %.1f ps at the driver, limit %.0f ps" \
            $worst $where $driver_slew $slew_limit]
        lappend net_figures [format "net %s loads %d registers %d slew_ps %.1f driver_slew_ps %.1f" \
            $net_name [llength $loads] $register_loads $worst $driver_slew]
    }
    lappend lines [format "figures %s %s port_spread_ps %.1f slew_ps %.1f tree_slew_ps %.1f limit_ps %.1f" \
        $::corner $::mode [expr {max(-$port_low, $port_high)}] $register_worst $slew_worst $slew_limit]
    foreach figure [concat $figures $net_figures] {
        lappend lines "figures $::corner $::mode $figure"
    }
    # OpenSTA passes no edge through a clock gate whose test enable is held high, as in shift mode, so the pins behind
    # such a gate carry no slew there. Their nets and drivers are those of func mode, where the same slews are read.
    if {$::unreached} {
        lappend lines "NOTE $::unreached register clock pins have no clock arrival in this mode, where OpenSTA passes no edge through a clock gate held open, so the insertion figures leave them out"
    }
    if {$::untimed} {
        lappend lines "NOTE $::untimed clock tree pins carry no slew in this mode, where no edge reaches them"
    }
    foreach entry [lrange $ranked 0 4] {
        lassign $entry name offset
        lappend lines [format "  port register %+7.1f ps  %s" $offset $name]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $slew_over] 0 19] {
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
    if {[llength $slew_over]} {
        lappend failures "[llength $slew_over] clock tree pins have a transition above the limit of [format %.0f $slew_limit] ps"
    }
    # Register clock pins have a tighter limit at the typical corner, which sign-off judges too.
    if {$::corner eq "TT" && $register_over} {
        lappend failures "$register_over register clock pins have a slew above [format %.0f $register_limit] ps"
    }
    lappend failures {*}$insertion_failures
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
set ::mode [setting CLOCK_MODE func]
if {[catch {run} status]} {
    puts "clock_report: $::corner $::mode: FAIL, $status"
    exit 2
}
exit $status
