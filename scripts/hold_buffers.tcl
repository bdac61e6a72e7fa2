# Hold buffer census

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
    puts "hold_buffers: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Stop the walk from one hold buffer, which the caller counts as a trace fault
proc trace_fault {text} {
    return -code error -errorcode HOLD_TRACE $text
}

proc is_buffer {inst} {
    set master [get_property $inst ref_name]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Return the net on the one input or output pin of a buffer
proc buffer_pin {inst direction} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        trace_fault "[get_full_name $inst] has [llength $pins] $direction pins"
    }
    set net [get_nets -quiet -of_objects $pins]
    if {$net in {"" NULL}} {
        trace_fault "[get_full_name $pins] is not connected"
    }
    return $net
}

# Return the pins and output ports that a net reaches through buffers and inverters
proc net_sinks {net} {
    set name [get_full_name $net]
    if {[dict exists $::sinks_of $name]} {
        return [dict get $::sinks_of $name]
    }
    if {[dict exists $::walking $name]} {
        trace_fault "a loop of buffers passes net $name"
    }
    dict set ::walking $name 1
    set found {}
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} {
            lappend found [get_full_name $port]
            dict set ::sink_kind [get_full_name $port] [list port [regsub {\[\d+\]$} [get_full_name $port] ""]]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction != output"] {
        set inst [$pin instance]
        if {[is_buffer $inst]} {
            lappend found {*}[net_sinks [buffer_pin $inst output]]
        } else {
            lappend found [get_full_name $pin]
            dict set ::sink_kind [get_full_name $pin] [sink_kind $pin $inst]
        }
    }
    dict unset ::walking $name
    set found [lsort -unique $found]
    dict set ::sinks_of $name $found
    return $found
}

# Return the real driver of a net, a pin or an input port, through buffers and inverters
proc net_driver {net} {
    set name [get_full_name $net]
    if {[dict exists $::driver_of $name]} {
        return [dict get $::driver_of $name]
    }
    if {[dict exists $::walking $name]} {
        trace_fault "a loop of buffers passes net $name"
    }
    dict set ::walking $name 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        }
    }
    if {[llength $drivers] != 1} {
        trace_fault "net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver direction] ne "input" && [is_buffer [$driver instance]]} {
        set found [net_driver [buffer_pin [$driver instance] input]]
    } else {
        set found [get_full_name $driver]
    }
    dict unset ::walking $name
    dict set ::driver_of $name $found
    return $found
}

# Return {kind group} of a sink pin, before its driver is known
proc sink_kind {pin inst} {
    set pin_name [get_property $pin lib_pin_name]
    set inst_name [get_full_name $inst]
    set module [expr {[string first . $inst_name] > 0 ? [lindex [split $inst_name .] 0] : "top"}]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set bus [regsub {\[\d+\]$} $pin_name ""]
        set groups {wd_in "write data" addr_in address we_in enables ce_in enables w_mask_in "write mask"}
        set group [expr {[dict exists $groups $bus] ? [dict get $groups $bus] : $bus}]
        return [list macro "$inst_name $group"]
    }
    if {[get_property $inst is_clock_gate]} {
        if {$pin_name in {ENA E EN}} {
            return [list gate $module]
        }
    } elseif {[get_property $inst is_sequential]} {
        if {$pin_name eq "SI"} {
            if {[dict exists $::chain_of $inst_name]} {
                return [list scan "chain [dict get $::chain_of $inst_name]"]
            }
            return [list scan "not in a chain"]
        }
        if {$pin_name eq "D"} {
            return [list register $module]
        }
    }
    list "other [get_property $inst ref_name]/$pin_name" $module
}

# Return {name slack} of the worst hold paths at FF in a report of endpoints
proc parse_hold_report {text} {
    set slacks {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name slack]} {
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        } elseif {$line ne "" && ![regexp {^(min_delay/hold group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$} $line]} {
            error "unparsed line in the hold report: $line"
        }
    }
    return $slacks
}

# Return the hold slack at FF of each sink by name, at the sink for an endpoint and through it for a logic input
proc hold_slacks {names} {
    set report_options {-path_delay min -scenes fast -format end -endpoint_path_count 1 -digits 3 -no_line_splits}
    with_output_to_variable text {report_checks {*}$report_options -group_path_count 1000000 -to [endpoint_objects $names]}
    set slacks [parse_hold_report $text]
    foreach name $names {
        if {[dict exists $slacks $name] || [string first / $name] < 0} continue
        with_output_to_variable text {report_checks {*}$report_options -group_path_count 1 -through [get_pins $name]}
        set through [dict values [parse_hold_report $text]]
        if {[llength $through]} {
            dict set slacks $name [tcl::mathfunc::min {*}$through]
        }
    }
    return $slacks
}

proc endpoint_objects {names} {
    set objects {}
    foreach name $names {
        if {[string first / $name] >= 0} {
            lappend objects [get_pins $name]
        } else {
            lappend objects [get_ports $name]
        }
    }
    return $objects
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc lookup {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# Return one line of the summary from {sink with estimated without} entries
proc summary_row {label buffers mixed entries} {
    set row [format "%-42s %7d %5d %6d" $label $buffers $mixed [llength $entries]]
    foreach column {1 2 3} {
        set values [lmap entry $entries {expr {[lindex $entry $column] eq "" ? [continue] : [lindex $entry $column]}}]
        if {$column == 1} {
            append row [format " %7d" [expr {[llength $entries] - [llength $values]}]]
        }
        set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
        append row [format " | %8s %8s" [figure $worst] [figure [median $values]]]
    }
    append row [format " %8d" [llength [lmap value $values {expr {$value < 0 ? $value : [continue]}}]]]
}

# Read SS.spef and FF.spef from a folder, or one SPEF for both corners
proc load_parasitics {parasitics} {
    if {[file isdirectory $parasitics]} {
        read_spef -corner slow [need_file $parasitics/SS.spef]
        read_spef -corner fast [need_file $parasitics/FF.spef]
    } else {
        read_spef -corner slow [need_file $parasitics]
        read_spef -corner fast $parasitics
    }
}

proc run {} {
    set started [clock seconds]
    set project [file normalize [file join [file dirname [info script]] ..]]
    set flow_home [setting FLOW_HOME /opt/orfs/flow]
    set platform $flow_home/platforms/asap7
    set def_file [need_file [file normalize [setting HOLD_DEF]]]
    set chain_file [need_file [file normalize [setting HOLD_SCAN_CHAINS]]]
    set parasitics [file normalize [setting HOLD_PARASITICS]]
    set table_file [file normalize [setting HOLD_TABLE]]
    set summary_file [file normalize [setting HOLD_SUMMARY]]
    set mode [setting HOLD_MODE layout]
    set sdc_file [need_file [file normalize [setting HOLD_SDC $project/constraints/euporie_swa_1g5.sdc]]]
    set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
    if {![file exists $parasitics]} {
        error "cannot read $parasitics"
    }

    # Read the views of both corners as the flow does
    progress "reading LEF and Liberty"
    read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need_file $platform/lef/$memory.lef]
    }
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group [list AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz] {
                read_liberty -corner $corner [need_file $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${kit_corner}_nldm] $group]]
            }
        }
        foreach memory $memories {
            read_liberty -corner $corner [need_file $platform/lib/NLDM/$memory.lib]
        }
    }
    progress "reading $def_file"
    read_def $def_file

    # Read the scan chains
    set ::chain_of {}
    set input [open $chain_file]
    gets $input header
    if {[lrange [split $header "\t"] 0 3] ne {chain clock position name}} {
        error "$chain_file does not start with the header chain, clock, position, name"
    }
    while {[gets $input line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] < 4 || ![string is integer -strict [lindex $fields 0]]} {
            error "unparsed line in $chain_file: $line"
        }
        dict set ::chain_of [lindex $fields 3] [lindex $fields 0]
    }
    close $input

    # Find the hold buffers
    set names [lsort -dictionary [lmap cell [get_cells -quiet hold*] {
        expr {[regexp {^hold\d+$} [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
    }]]
    if {![llength $names]} {
        error "no hold buffer (hold<digits>) in $def_file"
    }
    progress "[llength $names] hold buffers"

    # Trace each buffer down to its sinks and up to its driver
    set ::sinks_of {}
    set ::driver_of {}
    set ::sink_kind {}
    set faults {}
    set buffers {}
    foreach name $names {
        set ::walking {}
        set cell [get_cells $name]
        if {[catch {
            if {![is_buffer $cell]} {
                trace_fault "$name is a [get_property $cell ref_name], not a buffer"
            }
            set sinks [net_sinks [buffer_pin $cell output]]
            if {![llength $sinks]} {
                trace_fault "$name reaches no sink from net [get_full_name [buffer_pin $cell output]]"
            }
            set driver [net_driver [buffer_pin $cell input]]
            dict set buffers $name [list [get_property $cell ref_name] $driver $sinks]
        } message options]} {
            if {[dict get $options -errorcode] ne "HOLD_TRACE"} {
                return -options $options $message
            }
            lappend faults "$name: $message"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            progress "cannot trace $fault"
        }
        return -code error -errorcode HOLD_TRACE "[llength $faults] of [llength $names] hold buffers cannot be traced"
    }

    # Class each sink by its own kind and its driver
    set class_order {scan macro port register gate}
    set class_names {scan "scan shift" macro "macro pins" port ports register "register to register" gate "clock gate enable"}
    set sink_class {}
    set odd_scan {}
    dict for {name entry} $buffers {
        lassign $entry master driver sinks
        set from_port [expr {[string first / $driver] < 0}]
        foreach sink $sinks {
            lassign [dict get $::sink_kind $sink] kind group
            if {$kind eq "scan"} {
                if {!$from_port && ![string match */QN $driver] && ![string match */Q $driver]} {
                    dict set odd_scan $sink $driver
                }
            } elseif {$kind ne "macro" && $from_port} {
                set kind port
                set group [regsub {\[\d+\]$} $driver ""]
            }
            dict set sink_class $sink [list $kind $group $driver]
        }
    }
    set sink_names [dict keys $sink_class]
    progress "[llength $sink_names] sink pins"

    # Read the parasitics and the constraints against the built tree
    progress "reading parasitics from $parasitics"
    load_parasitics $parasitics
    progress "reading the constraints in $mode mode"
    set ::env(SDC_MODE) $mode
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    load_parasitics $parasitics

    # Time the sinks with the buffers, on the extracted parasitics
    progress "hold at FF with the buffers, extracted parasitics"
    set with [hold_slacks $sink_names]

    # Time them again on estimated parasitics, so that the change of parasitics can be told from the buffers' part
    progress "hold at FF with the buffers, parasitics estimated from placement"
    source [need_file $platform/setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set estimated [hold_slacks $sink_names]

    # Remove the hold buffers. An empty call would strip every buffer, the clock tree's too.
    set before [llength [get_cells *]]
    if {![llength $names]} {
        error "no hold buffer to remove"
    }
    progress "removing [llength $names] hold buffers"
    remove_buffers {*}$names
    set kept [lmap name $names {expr {[get_cells -quiet $name] ne "" ? $name : [continue]}}]
    set removed [expr {$before - [llength [get_cells *]]}]
    if {$removed != [llength $names] - [llength $kept]} {
        error "remove_buffers took $removed instances, where [expr {[llength $names] - [llength $kept]}] hold buffers went"
    }
    if {[llength $kept]} {
        progress "remove_buffers kept [llength $kept] hold buffers: [lrange $kept 0 9]"
    }

    # Time the same sinks without them
    progress "hold at FF without the buffers, parasitics estimated from placement"
    estimate_parasitics -placement
    set without [hold_slacks $sink_names]

    # Give each buffer the class of its worst sink
    set table [open $table_file w]
    puts $table [join {name master class group driver sink_count worst_with_ps worst_without_ps mixed sinks} "\t"]
    set rows {}
    set mixed_total 0
    dict for {name entry} $buffers {
        lassign $entry master driver sinks
        set worst ""
        set worst_without ""
        set classes {}
        set ranked {}
        foreach sink $sinks {
            lassign [dict get $sink_class $sink] kind group
            dict set classes $kind 1
            set slack [expr {[dict exists $with $sink] ? [dict get $with $sink] : 1e30}]
            lappend ranked [list $slack [lsearch $class_order $kind] $kind $group]
            if {[dict exists $with $sink] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
            if {[dict exists $without $sink] && ($worst_without eq "" || [dict get $without $sink] < $worst_without)} {
                set worst_without [dict get $without $sink]
            }
        }
        lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $ranked]] 0] - - kind group
        set mixed [expr {[dict size $classes] > 1}]
        incr mixed_total $mixed
        dict lappend rows [list $kind $group] [list $name $mixed]
        set label [expr {[dict exists $class_names $kind] ? [dict get $class_names $kind] : $kind}]
        puts $table [join [list $name $master $label $group $driver [llength $sinks] \
            [figure $worst] [figure $worst_without] $mixed [join $sinks " "]] "\t"]
    }
    close $table

    # Gather the sinks and buffers of each class and of each group
    set entries {}
    dict for {sink entry} $sink_class {
        lassign $entry kind group
        set figures [list $sink]
        foreach slacks [list $with $estimated $without] {
            lappend figures [expr {[dict exists $slacks $sink] ? [dict get $slacks $sink] : ""}]
        }
        set keys [list all [list $kind] [list $kind $group]]
        if {$kind ni $class_order} {
            lappend keys other
        }
        foreach key $keys {
            dict lappend entries $key $figures
        }
    }
    set buffer_count {}
    set mixed_count {}
    dict for {key members} $rows {
        set sum_keys [list all [list [lindex $key 0]] $key]
        if {[lindex $key 0] ni $class_order} {
            lappend sum_keys other
        }
        foreach sum_key $sum_keys {
            foreach member $members {
                dict incr buffer_count $sum_key
                dict incr mixed_count $sum_key [lindex $member 1]
            }
        }
    }
    set other_kinds [lsort [lmap key [dict keys $entries] {
        expr {[llength $key] == 1 && [lindex $key 0] ni $class_order && $key ni {all other} ? [lindex $key 0] : [continue]}
    }]]

    # Write the summary
    set lines {}
    lappend lines "Hold buffers of [file tail $def_file]: [llength $names], sorted by the sinks they serve"
    lappend lines "Hold slack at FF in ps, SDC mode $mode, parasitics extracted or estimated from placement"
    lappend lines "Layout $def_file"
    lappend lines "Extraction $parasitics"
    lappend lines "Constraints $sdc_file"
    set over [format "%-42s %28s | %-17s | %-17s | %-26s" "" "" " with, extracted" " with, estimated" " without, estimated"]
    set heading [format "%-42s %7s %5s %6s %7s | %8s %8s | %8s %8s | %8s %8s %8s" \
        "" buffers mixed sinks untimed worst median worst median worst median negative]
    lappend lines "" "By class" $over $heading
    foreach kind [concat $class_order $other_kinds] {
        set label [expr {[dict exists $class_names $kind] ? [dict get $class_names $kind] : $kind}]
        lappend lines [summary_row $label [lookup $buffer_count [list $kind] 0] [lookup $mixed_count [list $kind] 0] \
            [lookup $entries [list $kind] {}]]
    }
    lappend lines [summary_row "other sinks together" [lookup $buffer_count other 0] [lookup $mixed_count other 0] \
        [lookup $entries other {}]]
    lappend lines [summary_row "all" [lookup $buffer_count all 0] [lookup $mixed_count all 0] [dict get $entries all]]
    lappend lines "" "By group" $over $heading
    foreach kind $class_order {
        lappend lines [summary_row [dict get $class_names $kind] [lookup $buffer_count [list $kind] 0] \
            [lookup $mixed_count [list $kind] 0] [lookup $entries [list $kind] {}]]
        set groups [lmap key [dict keys $entries] {expr {[llength $key] == 2 && [lindex $key 0] eq $kind ? [lindex $key 1] : [continue]}}]
        foreach group [lsort -dictionary $groups] {
            set key [list $kind $group]
            lappend lines [summary_row "  $group" [lookup $buffer_count $key 0] [lookup $mixed_count $key 0] [dict get $entries $key]]
        }
    }
    lappend lines ""
    lappend lines "A buffer counts once, in the class of its worst sink with the buffers in place. A sink counts in its own class."
    lappend lines "$mixed_total buffers serve sinks of several classes (mixed)."
    lappend lines "A sink on a logic gate takes the worst hold slack of the paths through it. Untimed sinks have no hold check at FF with the buffers in place."
    lappend lines "remove_buffers kept [llength $kept] of [llength $names] hold buffers[expr {[llength $kept] ? ": [join [lrange $kept 0 19] { }]" : ""}]"
    if {[dict size $odd_scan]} {
        lappend lines "[dict size $odd_scan] scan inputs are driven by neither a flop output nor a port, for example [lindex [dict keys $odd_scan] 0] from [lindex [dict values $odd_scan] 0]"
    }
    lappend lines [format "Run time %d s" [expr {[clock seconds] - $started}]]

    set output [open $summary_file w]
    puts $output [join $lines "\n"]
    close $output
    puts [join $lines "\n"]
    progress "table in $table_file, summary in $summary_file"
}

if {[catch {run} message options]} {
    puts "hold_buffers: FAIL, $message"
    exit [expr {[dict get $options -errorcode] eq "HOLD_TRACE" ? 1 : 2}]
}
exit 0
