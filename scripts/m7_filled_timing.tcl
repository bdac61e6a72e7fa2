# Timing with the M7 bands filled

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
    puts "m7_filled_timing: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Extract the layout as it stands and hand the SPEF to the timer
proc extract {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Return the extracted capacitance in fF of every signal net
proc net_capacitances {block} {
    set capacitances {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set capacitances [$net getName] [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
        }
    }
    return $capacitances
}

# Return {wns tns} of setup in ps
proc setup_summary {} {
    with_output_to_variable text {report_worst_slack -max -digits 3}
    if {![regexp {worst slack max (\S+)} $text -> worst] || ![string is double -strict $worst]} {
        error "no setup slack in: $text"
    }
    with_output_to_variable text {report_tns -max -digits 3}
    if {![regexp {tns max (\S+)} $text -> total] || ![string is double -strict $total]} {
        error "no setup TNS in: $text"
    }
    list $worst $total
}

# Return the setup slack in ps of every constrained endpoint
proc endpoint_slacks {} {
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

proc run {} {
    set started [clock seconds]
    set project [file normalize [file join [file dirname [info script]] ..]]
    set flow_home [setting FLOW_HOME /opt/orfs/flow]
    set platform $flow_home/platforms/asap7
    set routed_def [need_file [file normalize [setting M7_FILL_ROUTED_DEF]]]
    set final_def [need_file [file normalize [setting M7_FILL_DEF]]]
    set work [file normalize [setting M7_FILL_WORK]]
    set sdc_file [need_file [file normalize [setting M7_FILL_SDC $project/constraints/euporie_swa_1g5.sdc]]]
    set rules [need_file $platform/rcx_patterns.rules]
    set period [setting M7_BAND_PERIOD]
    set reserved [setting M7_BAND_RESERVED]
    set guard [setting M7_BAND_GUARD]
    set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
    file mkdir $work $work/lib

    # Find the bands as the M7 obstructions of the routed DEF
    progress "reading the M7 obstructions of $routed_def"
    set bands {}
    set routed_design ""
    set routed_die ""
    set input [open $routed_def]
    set inside 0
    while {[gets $input line] >= 0} {
        if {[regexp {^DESIGN (\S+) ;} $line -> name]} {
            set routed_design $name
        } elseif {[regexp {^DIEAREA (.*) ;} $line -> area]} {
            set routed_die [regexp -all -inline {\-?\d+} $area]
        } elseif {[regexp {^BLOCKAGES\y} $line]} {
            set inside 1
        } elseif {[regexp {^(END BLOCKAGES|SPECIALNETS|NETS)\y} $line]} {
            break
        } elseif {$inside && [regexp {^\s*- LAYER M7 .*RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> low high]} {
            lappend bands [list $low $high]
        }
    }
    close $input
    progress "[llength $bands] M7 obstructions"
    if {![llength $bands]} {
        progress "FAIL, $routed_def has no M7 obstruction, so no band was found to fill"
        return 1
    }

    # Read the kit's views, with the SS libraries unpacked
    progress "reading LEF and SS Liberty"
    set lef_dir $platform/lef
    set lib_dir $platform/lib/NLDM
    read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need_file $lef_dir/$memory.lef]
    }
    suppress_message STA 1212
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
            if {![llength $libraries]} {
                error "no $group $vt library for SS in $lib_dir"
            }
            set library [lindex $libraries 0]
            set unpacked $work/lib/[regsub {\.gz$} [file tail $library] ""]
            exec gzip -dcf $library > $unpacked
            read_liberty $unpacked
        }
    }
    foreach memory $memories {
        read_liberty [need_file $lib_dir/$memory.lib]
    }

    # Read the final layout
    progress "reading $final_def"
    read_def $final_def
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {$routed_design ne [$block getName] || $routed_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "$routed_def holds design '$routed_design' with die {$routed_die}, not the layout of $final_def"
    }

    # Pick the reserved tracks of each band, leaving the guard tracks free
    set layer [[ord::get_db_tech] findLayer M7]
    set half_width [expr {[$layer getMinWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set expected [expr {[llength $tracks] / $period}]
    if {[llength $bands] != $expected} {
        progress "FAIL, $routed_def has [llength $bands] M7 bands, where the track grid holds $expected"
        return 1
    }
    set fill_tracks {}
    foreach band $bands {
        lassign $band low high
        set inside {}
        foreach x $tracks {
            if {$x - $half_width >= $low && $x + $half_width <= $high} {
                lappend inside $x
            }
        }
        set kept [lrange $inside $guard end-$guard]
        if {[llength $kept] != $reserved} {
            progress "FAIL, the band from x $low to $high holds [llength $inside] M7 tracks, not $reserved reserved and $guard guard a side"
            return 1
        }
        lappend fill_tracks {*}$kept
    }

    # Time setup as routed
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    progress "extracting the layout as routed"
    extract $rules $work/as_routed.spef
    progress "reading the constraints in func mode"
    source $sdc_file
    set_propagated_clock [all_clocks]
    # Read the SPEF again, because the SDC sets port loads after the first read.
    read_spef $work/as_routed.spef
    progress "timing setup as routed"
    lassign [setup_summary] before_worst before_total
    set before [endpoint_slacks]
    set before_capacitance [net_capacitances $block]

    # Fill the reserved tracks over the core height
    set net_name m7_band_fill
    progress "filling [llength $fill_tracks] reserved M7 tracks in [llength $bands] bands with net $net_name"
    set core [$block getCoreArea]
    # Draw the fill as a ground special net. The SPEF of a signal net without pins cannot be read back, and the
    # extractor takes supply shapes as grounded neighbors, which is how the timer treats quiet coupling anyway.
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType GROUND
    set fill [odb::dbSWire_create $net ROUTED]
    foreach x $fill_tracks {
        odb::dbSBox_create $fill $layer [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax] STRIPE
    }
    set fill_count 0
    set fill_length 0
    foreach box [$fill getWires] {
        incr fill_count
        incr fill_length [$box getDY]
    }

    # Time setup with the bands filled
    progress "extracting the layout with the bands filled"
    extract $rules $work/filled.spef
    set after_capacitance [net_capacitances $block]
    progress "timing setup with the bands filled"
    lassign [setup_summary] after_worst after_total
    set after [endpoint_slacks]

    # Rank the endpoints by their change in slack
    set changes {}
    dict for {name slack} $after {
        if {[dict exists $before $name]} {
            lappend changes [list $name [dict get $before $name] $slack [expr {$slack - [dict get $before $name]}]]
        }
    }
    set changes [lsort -real -index 3 $changes]
    set before_failing 0
    set after_failing 0
    foreach entry $changes {
        lassign $entry name old new
        incr before_failing [expr {$old < 0}]
        incr after_failing [expr {$new < 0}]
    }

    # Capacitance that the fill adds
    set added_capacitance 0.0
    set loaded_nets 0
    set most_added 0.0
    dict for {name capacitance} $after_capacitance {
        if {[dict exists $before_capacitance $name]} {
            set added [expr {$capacitance - [dict get $before_capacitance $name]}]
            set added_capacitance [expr {$added_capacitance + $added}]
            if {$added > 0.01} {
                incr loaded_nets
            }
            set most_added [expr {max($most_added, $added)}]
        }
    }

    # Results
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lines {}
    lappend lines "Layout $final_def, bands from $routed_def"
    lappend lines "Setup at SS in func mode, clk period [format %.1f [get_property [get_clocks clk] period]] ps"
    lappend lines [format "fill: %d wires of %.3f um on M7 over %.3f um of core height, %d bands of %d tracks, %.1f um in all" \
        $fill_count [expr {2.0 * $half_width / $dbu}] [expr {[$core dy] / double($dbu)}] [llength $bands] $reserved \
        [expr {$fill_length / double($dbu)}]]
    lappend lines [format "fill adds %.1f fF to %d signal nets, at most %.2f fF to one" $added_capacitance $loaded_nets $most_added]
    lappend lines [format "  %-18s %10s %12s %8s %10s" "" "WNS (ps)" "TNS (ps)" failing endpoints]
    lappend lines [format "  %-18s %10.1f %12.1f %8d %10d" "as routed" $before_worst $before_total $before_failing [dict size $before]]
    lappend lines [format "  %-18s %10.1f %12.1f %8d %10d" "bands filled" $after_worst $after_total $after_failing [dict size $after]]
    lappend lines "Endpoints whose setup slack changed most (ps)"
    lappend lines [format "  %9s %9s %9s  %s" before after change endpoint]
    foreach entry [lrange $changes 0 9] {
        lassign $entry name old new change
        lappend lines [format "  %9.1f %9.1f %+9.1f  %s" $old $new $change $name]
    }

    # Verdict
    set failures {}
    if {$fill_count == 0 || $fill_length == 0} {
        lappend failures "the fill added no wire"
    } elseif {$loaded_nets == 0} {
        lappend failures "the fill changed no net's extracted capacitance"
    }
    if {$after_worst < 0} {
        lappend failures [format "setup slack with the bands filled is %.1f ps" $after_worst]
    }
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    if {![llength $failures]} {
        lappend lines "PASS"
    }
    lappend lines "run time [expr {[clock seconds] - $started}] s"

    set report [open $work/m7_filled_timing.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    progress "report in $work/m7_filled_timing.txt"
    expr {[llength $failures] ? 1 : 0}
}

if {[catch {run} status]} {
    puts "m7_filled_timing: FAIL, $status"
    exit 2
}
exit $status
