# Leakage recovery by threshold-voltage swap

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
    puts "leakage_recovery: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Return the worst slack in ps at SS
proc worst {side {scene ss}} {
    expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}
}

# Return {total macro} leakage in mW of one scene
proc leakage {scene} {
    set power [sta::design_power [sta::find_scene $scene]]
    if {[llength $power] < 20} {
        error "unexpected power summary: $power"
    }
    list [expr {[lindex $power 2] * 1e3}] [expr {[lindex $power 18] * 1e3}]
}

# Return the worst setup slack in ps at a cell's outputs
proc cell_slack {name} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Return the worst setup slack in ps at a cell's data inputs
proc input_slack {name} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Return 1 if a library cell has a timing arc that starts at an output, such as CON to SN of FAx1 and HAxp5
proc output_arcs {master} {
    if {![dict exists $::output_arcs $master]} {
        set found 0
        foreach cell [get_lib_cells -quiet */$master] {
            foreach arcs [$cell timing_arc_sets] {
                set from [$arcs from]
                if {$from ne "NULL" && [sta::liberty_port_direction $from] eq "output"} {
                    set found 1
                }
            }
        }
        dict set ::output_arcs $master $found
    }
    dict get $::output_arcs $master
}
set output_arcs [dict create]

# Swap the masters of {instance master ...}, and rebuild the timing graph where a swap needs it.
# OpenROAD's timer moves a swapped cell's arcs to the new master only from its input pins, so an arc that
# starts at an output pin keeps the old flavour's tables: a full adder swapped from SLVT to RVT kept its SLVT
# CON to SN delay, and paths through adders read up to 37 ps optimistic. Rebuilding the graph mends that but
# drops every net's parasitics, so the SPEF is read again.
proc swap_cells {changes} {
    set rebuild 0
    set flops 0
    dict for {name master} $changes {
        set from [get_property [get_cells $name] ref_name]
        if {![replace_cell $name $master]} {
            error "the timer refused to swap $name from $from to $master"
        }
        if {[output_arcs $from] || [output_arcs $master]} {
            set rebuild 1
        }
        if {[[[ord::get_db] findMaster $master] isSequential]} {
            set flops 1
        }
    }
    if {$rebuild} {
        sta::network_changed_non_sdc
        read_spef -corner ss $::spef
        incr ::rebuilds
    }

    # Read the constraints again after a flip-flop swap, because the port budgets count from the register
    # nearest the mean clock arrival, and a flip-flop's clock pin moves that arrival. With the routed layout's
    # register kept, the session read scan outputs from 10.5 ps worse to 7.4 ps better than a fresh session of
    # the recovered layout, whose register sits on another branch of the tree and so has another reconvergence
    # credit.
    if {$flops} {
        read_constraints $::env(SDC_MODE)
        incr ::constraint_reads
    }
}
set rebuilds 0
set constraint_reads 0

# Write the setup slack in ps of every constrained endpoint
proc write_endpoints {path} {
    set file [open $path w]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            puts $file "[get_full_name $pin]\t$slack"
        }
    }
    close $file
}

# Return the endpoint slacks of a file written by write_endpoints
proc read_endpoints {path} {
    set slacks [dict create]
    set file [open [need_file $path]]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name slack
        if {[llength [split $line \t]] != 2 || ![string is double -strict $slack]} {
            close $file
            error "cannot read the line '$line' of $path"
        }
        dict set slacks $name $slack
    }
    close $file
    return $slacks
}

# Return the pins over their slew or capacitance limit at SS, and those within the slew margin of it
proc violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -scenes ss -max_count 1000000
    }
    set names {}
    foreach line [split $text "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            lappend names [lindex $line 0]
        }
    }

    # Count slews near the limit as over, because timers differ: the router read up to 0.54 ps less than
    # sign-off's timer at pins near the 320 ps limit. The report lists pins from the least slack, so it is
    # taken again, longer, until it reaches past the margin.
    set margin [setting ECO_SLEW_MARGIN 1]
    set count 100
    while 1 {
        with_output_to_variable text {
            report_check_types -max_slew -scenes ss -max_count $count
        }
        set listed 0
        set last ""
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name slack]} {
                incr listed
                set last $slack
                if {$slack < $margin} {
                    lappend names $name
                }
            }
        }
        if {$listed < $count || $last >= $margin} break
        set count [expr {$count * 4}]
    }

    set pins {}
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the instance names that drive the net of a pin and the cells before them
proc drivers_near {pin} {
    set names [list [get_full_name [$pin instance]]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return $names
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        lappend names [get_full_name $inst]
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set before [get_nets -quiet -of_objects $input]
            if {$before eq ""} continue
            foreach upstream [get_pins -quiet -of_objects $before -filter "direction == output"] {
                lappend names [get_full_name [$upstream instance]]
            }
        }
    }
    return $names
}

# Return {timer name: database name} of a round's instances. The database keeps the escapes of names such as
# u_normalizer.operand_acc\[0\]\[22\]$_DFF_P_ and the timer's names have none, so a swapped flip-flop was not
# found on its own paths without this.
proc round_index {round} {
    set index [dict create]
    foreach name [dict keys $round] {
        dict set index [string map [list \\ ""] $name] $name
    }
    return $index
}

# Undo swaps of this round that drive a pin over its slew or capacitance limit
proc repair_slew {round} {
    set reverted 0
    while {[dict size $round]} {
        set index [round_index $round]
        set undo {}
        set primary 0
        foreach pin [violators] {
            set names [drivers_near $pin]
            # The driving cell itself is undone first, and the one before it only if that is not enough
            foreach name [lrange $names 0 1] {
                if {[dict exists $index $name]} {
                    dict set undo [dict get $index $name] 1
                    set primary 1
                }
            }
            if {!$primary} {
                foreach name $names {
                    if {[dict exists $index $name]} {
                        dict set undo [dict get $index $name] 1
                    }
                }
            }
        }
        if {![dict size $undo]} break
        set changes [dict create]
        dict for {name unused} $undo {
            dict set changes $name [dict get $round $name]
            dict unset round $name
            incr reverted
        }
        swap_cells $changes
    }
    return [list $round $reverted]
}

# Return the instances that load the nets of the given pins or drive the inputs of their instances
proc neighbours {pins} {
    set names {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend names [get_full_name [$load instance]]
            }
        }
        if {[$pin is_top_level_port]} continue
        foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
            set side [get_nets -quiet -of_objects $input]
            if {$side eq ""} continue
            foreach driver [get_pins -quiet -of_objects $side -filter "direction == output"] {
                lappend names [get_full_name [$driver instance]]
            }
        }
    }
    lsort -unique $names
}

# Undo swaps of this round on setup paths under the margin, until none is left
proc repair_round {round setup_margin} {
    set reverted 0
    while {[dict size $round]} {
        set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_margin]
        set index [round_index $round]
        set undo {}
        foreach end $ends {
            set pins [[$end path] pins]
            set found 0
            foreach pin $pins {
                if {[$pin is_top_level_port]} continue
                set name [get_full_name [$pin instance]]
                if {[dict exists $index $name]} {
                    dict set undo [dict get $index $name] 1
                    set found 1
                }
            }
            # A path that no swapped cell lies on was slowed by one near it, through a pin load or the slew at a
            # side input, which can come from two cells back
            set near {}
            while {!$found && [llength $near] < 2} {
                if {![llength $near]} {
                    set names [neighbours $pins]
                } else {
                    set names [neighbours [get_pins -quiet -of_objects [get_cells -quiet [lindex $near end]] \
                        -filter "direction == output"]]
                }
                lappend near $names
                foreach name $names {
                    if {[dict exists $index $name]} {
                        dict set undo [dict get $index $name] 1
                        set found 1
                    }
                }
            }
        }
        if {![dict size $undo]} break
        set changes [dict create]
        dict for {name unused} $undo {
            dict set changes $name [dict get $round $name]
            dict unset round $name
            incr reverted
        }
        swap_cells $changes
    }
    return [list $round $reverted]
}

# Read the cell and memory Liberty of one corner, the layout, that corner's parasitics if asked and the
# constraints in a sign-off mode
proc read_design {corners def_file {parasitics 1} {mode func}} {
    set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
    set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
    set lib_dir $platform/lib/NLDM
    define_corners {*}[dict keys $corners]
    suppress_message STA 1212
    suppress_message STA 1140
    dict for {scene corner} $corners {
        progress "reading Liberty for $corner"
        foreach vt {RVT LVT SLVT} {
            foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $group _] kind date
                read_liberty -corner $scene [need_file $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib.gz]
            }
            read_liberty -corner $scene [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        }
        foreach memory $memories {
            read_liberty -corner $scene [need_file $lib_dir/$memory.lib]
        }
    }

    progress "reading $def_file"
    set lef_dir $platform/lef
    read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need_file $lef_dir/$memory.lef]
    }
    read_def $def_file

    # Read parasitics, then the constraints, whose port budgets follow the extracted clock tree
    if {$parasitics} {
        lassign $corners scene corner
        set ::spef [need_file [file normalize [setting ECO_PARASITICS]]/$corner.spef]
        progress "reading $::spef"
        read_spef -corner $scene $::spef
    }
    progress "reading the constraints in $mode mode"
    read_constraints $mode
}

# Read the constraints in a sign-off mode
proc read_constraints {mode} {
    set ::env(SDC_MODE) $mode
    set ::clock_tree_built 1
    # The product's constraints from ECO_SDC, else the 1.5 GHz grade's
    if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
        source [need_file [file normalize $::env(ECO_SDC)]]
    } else {
        source [need_file [file normalize [file join [file dirname $::script] .. constraints euporie_swa_1g5.sdc]]]
    }
    set_propagated_clock [all_clocks]
}

# Time a written layout at SS, or take its leakage at TT, in a session of its own, and print lines for the
# run to read. Each corner has a session of its own, as in sign-off, because the port budgets follow the clock
# arrival over every corner loaded: with TT loaded as well, port paths moved by 3.1 ps.
proc check {} {
    set def_file [need_file [file normalize [setting ECO_CHECK_DEF]]]
    if {[setting ECO_CHECK_CORNER] eq "tt"} {
        read_design {tt TT} $def_file 0
        puts [format "check: leakage_tt %.6f %.6f" {*}[leakage tt]]
        return 0
    }
    if {[setting ECO_CHECK_CORNER] eq "ff"} {
        read_design {ff FF} $def_file 1 [setting ECO_CHECK_MODE]
        set hold [worst min ff]
        # Hold at the data inputs of the listed instances, the worst of each
        set listed 0
        set names [split [string trim [read [set file [open [need_file [setting ECO_CHECK_INSTANCES]]]]]] "\n"]
        close $file
        foreach name $names {
            if {$name eq ""} continue
            set cell [get_cells -quiet $name]
            if {$cell eq ""} {
                error "no instance $name"
            }
            set slack 1e30
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set value [get_property $pin slack_min]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    set slack [expr {min($slack, $value)}]
                }
            }
            puts [format "check: hold_instance %s %.4f" $name $slack]
            incr listed
        }

        # List the worst hold paths, from the worst
        set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1]
        set ranked [lsort -real -index 0 [lmap end $ends {
            list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]
        }]]
        foreach entry [lrange $ranked 0 9] {
            puts [format "check: hold_path %.4f %s %s" {*}$entry]
        }
        puts [format "check: hold %.4f instances %d" $hold $listed]
        return 0
    }
    read_design {ss SS} $def_file
    set setup [worst max]
    set pins [lsort -unique [lmap pin [violators] {get_full_name $pin}]]
    write_endpoints [setting ECO_CHECK_ENDPOINTS]
    foreach pin $pins {
        puts "check: over $pin"
    }
    puts [format "check: setup %.4f violators %d leakage_ss %.6f %.6f" $setup [llength $pins] {*}[leakage ss]]
    expr {$setup < 0}
}

# Start a check of one layout at one corner in its own process
proc start_check {def_file corner endpoints threads {mode func} {instances ""}} {
    set command [list env ECO_CHECK_DEF=$def_file ECO_CHECK_CORNER=$corner ECO_CHECK_ENDPOINTS=$endpoints \
        ECO_CHECK_MODE=$mode ECO_CHECK_INSTANCES=$instances \
        [info nameofexecutable] -exit -no_splash -no_init -threads $threads $::script]
    open "|$command 2>@1" r
}

# Wait for a check and return {setup over_limit leakage_ss status} at SS, {leakage_tt status} at TT, or
# {hold instance_slacks status worst_path} at FF
proc finish_check {channel label log_file} {
    set text [read $channel]
    set status 0
    if {[catch {close $channel}]} {
        set status 1
    }
    set log [open $log_file w]
    puts -nonewline $log $text
    close $log
    if {[regexp -line {^check: setup (\S+) violators (\d+) leakage_ss (\S+ \S+)$} $text -> setup count ss]} {
        set pins [lmap {line pin} [regexp -all -line -inline {^check: over (\S+)$} $text] {set pin}]
        if {[llength $pins] != $count} {
            error "the check of the $label layout listed [llength $pins] of $count pins over a limit, see $log_file"
        }
        return [list $setup $pins $ss $status]
    }
    if {[regexp -line {^check: leakage_tt (\S+ \S+)$} $text -> tt]} {
        return [list $tt $status]
    }
    if {[regexp -line {^check: hold (\S+) instances (\d+)$} $text -> hold count]} {
        set slacks [dict create]
        foreach {line name slack} [regexp -all -line -inline {^check: hold_instance (\S+) (\S+)$} $text] {
            dict set slacks $name $slack
        }
        if {[dict size $slacks] != $count} {
            error "the hold check of the $label layout listed [dict size $slacks] of $count instances, see $log_file"
        }
        if {![regexp -line {^check: hold_path \S+ (\S+) (\S+)$} $text -> start end]} {
            error "the hold check of the $label layout listed no path, see $log_file"
        }
        return [list $hold $slacks $status "$start to $end"]
    }
    error "the check of the $label layout gave no result, see $log_file"
}

# Time hold at FF of the routed and the recovered layout in both modes, each in a session of its own, and
# return {failures hold_before hold_after}. The recovered layout must stay at or above the lower of the hold
# margin and the routed layout's hold.
proc hold_at_ff {start_def final_def out threads hold_margin} {
    progress "timing hold at FF of both layouts in fresh sessions"
    set none [open $out/no_instances.txt w]
    close $none
    set failures {}
    set hold_before [dict create]
    set hold_after [dict create]
    foreach mode {func shift} {
        set routed_check [start_check $start_def ff "" $threads $mode $out/no_instances.txt]
        set final_check [start_check $final_def ff "" $threads $mode $out/no_instances.txt]
        lassign [finish_check $routed_check "routed" $out/check_routed_ff_$mode.log] hold unused routed_status
        dict set hold_before $mode $hold
        lassign [finish_check $final_check "final" $out/check_final_ff_$mode.log] hold unused final_status path
        dict set hold_after $mode $hold
        progress [format "hold at FF in %s mode: %.1f ps as routed, %.1f ps recovered, from %s" \
            $mode [dict get $hold_before $mode] $hold $path]
        if {$routed_status || $final_status} {
            lappend failures "the hold check at FF in $mode mode failed, see $out/check_routed_ff_$mode.log and $out/check_final_ff_$mode.log"
        }
        set floor [expr {min([dict get $hold_before $mode], $hold_margin)}]
        if {$hold < $floor} {
            lappend failures [format "hold at FF in %s mode is %.1f ps, under %.1f ps, from %s" $mode $hold $floor $path]
        }
    }
    list $failures $hold_before $hold_after
}

# Compare the session's endpoint slacks with the fresh session's and return {failures summary}. Every endpoint
# whose fresh slack is within the setup margin and 10 ps more of the worst must agree within the limit, and
# the others are only counted.
proc agreement {session_file fresh_file setup_margin limit} {
    set session [read_endpoints $session_file]
    set fresh [read_endpoints $fresh_file]
    set failures {}
    set ranked {}
    set unmatched 0
    dict for {name slack} $fresh {
        if {[dict exists $session $name]} {
            lappend ranked [list $name $slack [expr {[dict get $session $name] - $slack}]]
        } else {
            incr unmatched
        }
    }
    if {![llength $ranked]} {
        error "no endpoint of $fresh_file is in $session_file"
    }
    if {$unmatched || [dict size $session] != [dict size $fresh]} {
        lappend failures "the session times [dict size $session] endpoints and the fresh session [dict size $fresh], $unmatched unmatched"
    }

    # Judge the endpoints near the worst
    set ranked [lsort -real -index 1 $ranked]
    set edge [expr {[lindex $ranked 0 1] + $setup_margin + 10}]
    set judged 0
    set off 0
    set gap 0.0
    set gap_name [lindex $ranked 0 0]
    foreach entry $ranked {
        lassign $entry name slack difference
        if {$slack > $edge} break
        incr judged
        if {abs($difference) > abs($gap)} {
            set gap $difference
            set gap_name $name
        }
        if {abs($difference) > $limit} {
            incr off
        }
    }
    if {$off} {
        lappend failures [format "the session's slack is off the fresh session's by more than %s ps at %d of the %d endpoints\
            up to %.1f ps, by %+.2f ps at %s" $limit $off $judged $edge $gap $gap_name]
    }

    # Count the rest
    set optimism [tcl::mathfunc::max 0.0 {*}[lmap entry $ranked {lindex $entry 2}]]
    set apart [llength [lmap entry $ranked {if {abs([lindex $entry 2]) <= $limit} continue; set entry}]]
    set summary [format "session against fresh: %d endpoints up to %.1f ps within %.4f ps, all within %.4f ps optimistic,\
        %d over %s ps" $judged $edge [expr {abs($gap)}] $optimism $apart $limit]
    list $failures $summary
}

# Run one of the final checks by itself on written files: ECO_VERIFY=hold times ECO_VERIFY_DEF and
# ECO_START_DEF at FF, and ECO_VERIFY=agreement compares the endpoint files ECO_VERIFY_SESSION and
# ECO_VERIFY_FRESH
proc verify {} {
    set check [setting ECO_VERIFY]
    set out [file normalize [setting ECO_DIR]]
    file mkdir $out
    set lines {}
    switch -- $check {
        hold {
            set start_def [need_file [file normalize [setting ECO_START_DEF]]]
            set final_def [need_file [file normalize [setting ECO_VERIFY_DEF]]]
            set threads [expr {max(1, [setting ECO_THREADS 8] / 2)}]
            set hold_margin [setting ECO_HOLD_MARGIN 2]
            lassign [hold_at_ff $start_def $final_def $out $threads $hold_margin] failures hold_before hold_after
            lappend lines "Routed $start_def, recovered $final_def, hold margin $hold_margin ps"
            lappend lines [format "%-30s %10s %10s" "" before after]
            foreach mode {func shift} {
                lappend lines [format "%-30s %10.1f %10.1f" "hold FF $mode, fresh session (ps)" \
                    [dict get $hold_before $mode] [dict get $hold_after $mode]]
            }
        }
        agreement {
            set session_file [file normalize [setting ECO_VERIFY_SESSION]]
            set fresh_file [file normalize [setting ECO_VERIFY_FRESH]]
            lassign [agreement $session_file $fresh_file [setting ECO_SETUP_MARGIN 2] [setting ECO_AGREEMENT 1]] \
                failures summary
            lappend lines "Session $session_file, fresh $fresh_file" $summary
        }
        default {
            error "ECO_VERIFY is $check, expected hold or agreement"
        }
    }
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    if {![llength $failures]} {
        lappend lines "PASS"
    }
    set report [open $out/verify_$check.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    progress "report in $out/verify_$check.txt"
    expr {[llength $failures] ? 1 : 0}
}

proc run {} {
    set started [clock seconds]
    set start_def [need_file [file normalize [setting ECO_START_DEF]]]
    set parasitics [file normalize [setting ECO_PARASITICS]]
    set flow_home [setting FLOW_HOME /opt/orfs/flow]
    set platform $flow_home/platforms/asap7
    set flow_lyt [need_file [file normalize [setting ECO_KLAYOUT_TECH]]]
    set out [file normalize [setting ECO_DIR]]
    file mkdir $out

    # Swap down to the setup margin. It covers the 1 ps that the agreement check below lets pass, and the
    # timer's own optimism against sign-off, at most 0.7 ps at any endpoint of the layouts compared.
    set setup_margin [setting ECO_SETUP_MARGIN 2]
    set agreement [setting ECO_AGREEMENT 1]

    # Decide the swaps at SS. Slower logic only slows data paths, and the clock tree is not swapped, so hold
    # cannot get worse through logic. A slower flip-flop also has its own hold time at its data inputs and a
    # slightly smaller clock pin load, so its swaps are checked at FF in both modes below.
    set hold_margin [setting ECO_HOLD_MARGIN 2]
    read_design {ss SS} $start_def
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Record timing and leakage as routed
    progress "timing as routed"
    set setup_before [worst max]
    progress [format "as routed: setup SS %.1f ps" $setup_before]
    if {$setup_before < $setup_margin} {
        progress "FAIL, setup at SS is [format %.1f $setup_before] ps as routed, under the margin of $setup_margin ps"
        return 1
    }
    set violations_before [llength [violators]]
    progress "as routed: $violations_before pins over their slew or capacitance limit at SS"

    # Collect LVT and SLVT logic and flip-flops. Physical cells, clock tree cells, clock gates and cells kept
    # from repair are left alone.
    set candidates [dict create]
    set flop_candidates [dict create]
    set left_alone 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
        set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set in_tree [expr {[$inst isDoNotTouch] || ([$master isSequential] && ![regexp {^(SDF|DFF)} $base])}]
        foreach pin $outputs {
            if {[llength [get_property $pin clocks]]} {
                set in_tree 1
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set in_tree 1
            }
        }
        if {$in_tree} {
            incr left_alone
            continue
        }
        if {[$master isSequential]} {
            dict set flop_candidates [$inst getName] [list $outputs $base $flavour]
        } else {
            dict set candidates [$inst getName] [list $outputs $base $flavour]
        }
    }
    progress "[dict size $candidates] LVT and SLVT logic cells and [dict size $flop_candidates] flip-flops to try,\
        $left_alone clock tree cells, clock gates and kept cells left alone"

    # Swap by setup margin in falling steps, to RVT first and then the SLVT cells that stayed to LVT: logic first,
    # then flip-flops, whose swap changes only their own clock-to-output and setup time, by a few ps
    set kinds [dict create LVT_to_RVT 0 SLVT_to_RVT 0 SLVT_to_LVT 0]
    set flop_kinds [dict create LVT_to_RVT 0 SLVT_to_RVT 0 SLVT_to_LVT 0]
    set swaps {}
    set flop_swaps [dict create]
    foreach {group pool steps} [list logic $candidates {R {150 60} L {60 20}} flip-flops $flop_candidates {R {60 20} L {20 8}}] {
        foreach target {R L} {
            set open [dict create]
            dict for {name candidate} $pool {
                lassign $candidate outputs base flavour
                set current [get_property [get_cells $name] ref_name]
                if {$target eq "L" && ($flavour ne "SL" || $current ne "${base}_ASAP7_75t_SL")} continue
                set master ${base}_ASAP7_75t_$target
                if {[$db findMaster $master] ne "NULL"} {
                    dict set open $name [list $outputs $master $flavour]
                }
            }
            foreach step [dict get $steps $target] {
                # Pick the round before swapping, since each swap makes the next slack query retime the design
                set picked {}
                dict for {name entry} $open {
                    set slack [cell_slack $name]
                    if {$group eq "flip-flops"} {
                        set slack [expr {min($slack, [input_slack $name])}]
                    }
                    if {$slack - $setup_margin > $step} {
                        lappend picked $name
                    }
                }
                set round [dict create]
                set changes [dict create]
                foreach name $picked {
                    lassign [dict get $open $name] outputs master flavour
                    dict set round $name [get_property [get_cells $name] ref_name]
                    dict set changes $name $master
                }
                swap_cells $changes
                lassign [repair_slew $round] round slew_reverted
                lassign [repair_round $round $setup_margin] round setup_reverted
                foreach name [dict keys $round] {
                    lassign [dict get $open $name] outputs master flavour
                    set kind [expr {$flavour eq "L" ? "LVT" : "SLVT"}]_to_[expr {$target eq "R" ? "RVT" : "LVT"}]
                    if {$group eq "logic"} {
                        dict incr kinds $kind
                        lappend swaps [list $name ${master} $flavour]
                    } else {
                        # Only flip-flops still in SLVT are tried for LVT, so none is swapped twice
                        dict set flop_swaps $name [list $kind $flavour [dict get $round $name]]
                        dict incr flop_kinds $kind
                    }
                }
                # Try each cell once, so that a cell undone here is not picked again
                foreach name $picked {
                    dict unset open $name
                }
                progress [format "%s to %sVT, margin over %d ps: %d swapped, %d undone for slew, %d for setup, setup SS %.1f ps, %d graph rebuilds" \
                    $group $target $step [dict size $round] $slew_reverted $setup_reverted [worst max] $::rebuilds]
            }
        }
    }

    # Check the flip-flops' swaps for hold at FF in both modes, each in a session of its own, and undo those
    # whose data inputs come within the hold margin
    set threads [expr {max(1, [setting ECO_THREADS 8] / 2)}]
    set flop_undone 0
    if {[dict size $flop_swaps]} {
        progress "checking hold at FF at [dict size $flop_swaps] swapped flip-flops"
        write_def $out/flops.def
        set listing [open $out/flops.txt w]
        puts $listing [join [dict keys $flop_swaps] "\n"]
        close $listing
        set checks {}
        foreach mode {func shift} {
            lappend checks $mode [start_check $out/flops.def ff "" $threads $mode $out/flops.txt]
        }
        set undo [dict create]
        foreach {mode channel} $checks {
            lassign [finish_check $channel "flip-flop swap ($mode)" $out/check_flops_ff_$mode.log] hold slacks status
            if {$status} {
                error "the hold check of the swapped flip-flops failed in $mode mode, see $out/check_flops_ff_$mode.log"
            }
            dict for {name slack} $slacks {
                if {$slack < $hold_margin} {
                    dict set undo $name [lindex [dict get $flop_swaps $name] 2]
                }
            }
        }
        swap_cells $undo
        dict for {name unused} $undo {
            dict incr flop_kinds [lindex [dict get $flop_swaps $name] 0] -1
            dict unset flop_swaps $name
            incr flop_undone
        }
        progress [format "flip-flops: %d swaps kept, %d undone for hold at FF, setup SS %.1f ps" \
            [dict size $flop_swaps] $flop_undone [worst max]]
    }
    dict for {name entry} $flop_swaps {
        lassign $entry kind flavour
        lappend swaps [list $name [get_property [get_cells $name] ref_name] $flavour]
    }

    # Check timing after the swaps
    progress "timing after the swaps"
    set setup_after [worst max]
    set violations_after [llength [violators]]
    write_endpoints $out/endpoints_session.tsv
    set failures {}
    if {$setup_after < $setup_margin} {
        lappend failures [format "setup at SS is %.1f ps, under the margin of %s ps" $setup_after $setup_margin]
    }
    if {$violations_after > $violations_before} {
        lappend failures "$violations_after pins over their slew or capacitance limit at SS, $violations_before as routed"
    }

    # Write the swap list, DEF and netlist
    set listing [open $out/swaps.tsv w]
    puts $listing "instance\tfrom\tto"
    foreach swap $swaps {
        lassign $swap name master flavour
        puts $listing "$name\t[regsub {_(R|L)$} $master _$flavour]\t$master"
    }
    close $listing
    progress "writing $out/final.def"
    write_def $out/final.def

    # Time both layouts at SS in fresh sessions, side by side
    progress "timing $start_def and $out/final.def in fresh sessions"
    set threads [expr {max(1, [setting ECO_THREADS 8] / 2)}]
    set routed_check [start_check $start_def ss $out/endpoints_routed.tsv $threads]
    set final_check [start_check $out/final.def ss $out/endpoints_final.tsv $threads]

    set physical {}
    foreach library [$db getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/final.v

    # Stream the GDS as the flow does. The flow's layer file names its LEFs relative to the flow's DEF folder,
    # so a copy with absolute paths is used, or the vias would be lost with only a warning.
    progress "writing $out/final.gds"
    set lyt_text [read [set input [open $flow_lyt]]]
    close $input
    set flow_results [file normalize [setting ECO_FLOW_RESULTS]]
    set rewritten ""
    set last 0
    foreach {range path} [regexp -all -indices -inline {<lef-files>([^<]*)</lef-files>} $lyt_text] {
        lassign $path first end
        set name [string range $lyt_text $first $end]
        append rewritten [string range $lyt_text $last [expr {$first - 1}]] [need_file [file normalize [file join $flow_results $name]]]
        set last [expr {$end + 1}]
    }
    append rewritten [string range $lyt_text $last end]
    set lyt [open $out/klayout.lyt w]
    puts -nonewline $lyt $rewritten
    close $lyt
    set cell_gds {}
    foreach vt {L R SL} {
        lappend cell_gds [need_file $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds]
    }
    set ::env(GDS_ALLOW_EMPTY) fakeram.*
    exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/final.def -rd in_files=[join $cell_gds] \
        -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
        -r $flow_home/util/def2stream.py > $out/gds.log 2>@1
    if {[regexp -line {^.*(ERROR|Error).*$} [read [set log [open $out/gds.log]]] line]} {
        lappend failures "GDS merge reported: $line"
    }
    close $log

    lassign [finish_check $routed_check "routed" $out/check_routed.log] setup_routed pins_routed ss_before
    lassign [finish_check $final_check "final" $out/check_final.log] setup_final pins_final ss_after status

    # Take the TT leakage of both layouts
    progress "taking the TT leakage of both layouts in fresh sessions"
    set routed_check [start_check $start_def tt "" $threads]
    set final_check [start_check $out/final.def tt "" $threads]
    lassign [finish_check $routed_check "routed" $out/check_routed_tt.log] tt_before
    lassign [finish_check $final_check "final" $out/check_final_tt.log] tt_after
    set leakage_before [dict create tt $tt_before ss $ss_before]
    set leakage_after [dict create tt $tt_after ss $ss_after]

    # Time hold at FF of both layouts in both modes
    lassign [hold_at_ff $start_def $out/final.def $out $threads $hold_margin] hold_failures hold_before hold_after
    lappend failures {*}$hold_failures

    # Compare the session's endpoint slacks with the fresh session's
    lassign [agreement $out/endpoints_session.tsv $out/endpoints_final.tsv $setup_margin $agreement] \
        agreement_failures agreement_line
    lappend failures {*}$agreement_failures

    if {$setup_final < 0} {
        lappend failures [format "setup at SS is %.1f ps in a fresh session" $setup_final]
    }
    # Judge limits against the routed layout, because the clock tree, which is not swapped, may hold pins that
    # the timer counts over a limit and sign-off does not
    set new_pins [lmap pin $pins_final {if {$pin in $pins_routed} continue; set pin}]
    if {[llength $new_pins]} {
        lappend failures "[llength $new_pins] pins over their slew or capacitance limit at SS in a fresh session\
            that were not over as routed, [lindex $new_pins 0] first"
    }
    if {$status && ![llength $failures]} {
        lappend failures "the fresh check failed, see $out/check_final.log"
    }

    # Results
    set lines {}
    lappend lines "Start $start_def, parasitics $parasitics, setup margin $setup_margin ps while swapping,\
        hold margin $hold_margin ps at swapped flip-flops"
    lappend lines [format "swaps: %d LVT to RVT, %d SLVT to RVT, %d SLVT to LVT" \
        [dict get $kinds LVT_to_RVT] [dict get $kinds SLVT_to_RVT] [dict get $kinds SLVT_to_LVT]]
    lappend lines [format "flip-flop swaps: %d LVT to RVT, %d SLVT to RVT, %d SLVT to LVT, %d undone for hold at FF" \
        [dict get $flop_kinds LVT_to_RVT] [dict get $flop_kinds SLVT_to_RVT] [dict get $flop_kinds SLVT_to_LVT] $flop_undone]
    lappend lines [format "%-30s %10s %10s" "" before after]
    lappend lines [format "%-30s %10.1f %10.1f" "setup SS (ps)" $setup_before $setup_after]
    lappend lines [format "%-30s %10.1f %10.1f" "setup SS, fresh session (ps)" $setup_routed $setup_final]
    foreach mode {func shift} {
        lappend lines [format "%-30s %10.1f %10.1f" "hold FF $mode, fresh session (ps)" \
            [dict get $hold_before $mode] [dict get $hold_after $mode]]
    }
    lappend lines [format "%-30s %10d %10d" "slew or cap violators SS" [llength $pins_routed] [llength $pins_final]]
    lappend lines "  (over a limit, or within [setting ECO_SLEW_MARGIN 1] ps of the slew limit)"
    lappend lines $agreement_line
    lappend lines "graph rebuilds after swaps: $::rebuilds, constraints read again: $::constraint_reads"
    foreach corner {tt ss} {
        lassign [dict get $leakage_before $corner] total_before macro_before
        lassign [dict get $leakage_after $corner] total_after macro_after
        set label [string toupper $corner]
        lappend lines [format "%-30s %10.4f %10.4f" "leakage $label cells (mW)" \
            [expr {$total_before - $macro_before}] [expr {$total_after - $macro_after}]]
        lappend lines [format "%-30s %10.4f %10.4f  estimate, typical-only memory model" "leakage $label macros (mW)" \
            $macro_before $macro_after]
        lappend lines [format "%-30s %10.4f %10.4f  estimate" "leakage $label total (mW)" $total_before $total_after]
    }
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    if {![llength $failures]} {
        lappend lines "PASS"
    }
    lappend lines "run time [expr {[clock seconds] - $started}] s"
    set report [open $out/leakage_recovery.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    progress "report in $out/leakage_recovery.txt"
    expr {[llength $failures] ? 1 : 0}
}

set script [file normalize [info script]]
if {[info exists ::env(ECO_CHECK_DEF)]} {
    if {[catch {check} status]} {
        puts "leakage_recovery: FAIL, $status"
        exit 2
    }
    exit $status
}
if {[info exists ::env(ECO_VERIFY)]} {
    if {[catch {verify} status]} {
        puts "leakage_recovery: FAIL, $status"
        exit 2
    }
    exit $status
}
if {[catch {run} status]} {
    puts "leakage_recovery: FAIL, $status"
    exit 2
}
exit $status
