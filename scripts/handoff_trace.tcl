# Port arc trace, one timer session

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc progress {text} {
    puts "handoff_trace: $::label: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc find_port {name} {
    set ports [get_ports -quiet $name]
    if {[llength $ports] != 1} {
        set ports [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $ports
}

proc find_pin {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
        set pins [find_port $name]
    }
    if {[llength $pins] != 1} {
        error "no single pin or port $name"
    }
    return [lindex $pins 0]
}

proc pin_name {pin} {
    lindex [split [get_full_name $pin] /] end
}

# Read the layout as the view writer or as the check reads it
proc read_design {settings transition load arcs} {
    set libraries [setting TRACE_LIBS]
    progress "reading [llength $libraries] Liberty files"
    suppress_message STA 1212
    foreach library $libraries {
        read_liberty [need_file $library]
    }
    set lefs [setting TRACE_LEFS]
    progress "reading [llength $lefs] LEF files"
    foreach lef $lefs {
        read_lef [need_file $lef]
    }
    set def_file [need_file [setting TRACE_DEF]]
    progress "reading $def_file"
    read_def $def_file
    set spef_file [need_file [setting TRACE_SPEF]]

    # Drop the board's drivers for the writer, and the port budgets as well for the check
    set sdc_file [need_file [setting TRACE_SDC]]
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    if {$settings eq "writer"} {
        set dropped {^\s*set_driving_cell\s}
    } else {
        set dropped {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}
    }
    set kept [lsearch -all -inline -not -regexp $lines $dropped]
    set work [file normalize [setting TRACE_WORK]]
    file mkdir $work
    set trace_sdc [file join $work [file rootname [file tail $sdc_file]]_$settings.sdc]
    set channel [open $trace_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    progress "dropped [expr {[llength $lines] - [llength $kept]}] lines into [file tail $trace_sdc]"

    # Read the parasitics before the constraints as the writer does, after them as the check does
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    if {$settings eq "writer"} {
        progress "reading $spef_file"
        read_spef $spef_file
        read_sdc $trace_sdc
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $trace_sdc
        set_propagated_clock [all_clocks]
        set_clock_uncertainty -setup 0 [all_clocks]
        set_clock_uncertainty -hold 0 [all_clocks]
        foreach {clock port} $arcs {
            if {[get_property [get_ports $port] direction] eq "input"} {
                set_input_delay 0 -clock $clock [get_ports $port]
            } else {
                set_output_delay 0 -clock $clock [get_ports $port]
            }
        }
        progress "reading $spef_file"
        read_spef $spef_file
    }

    # Time every arc at the point where the check reads the view's tables
    set_input_transition $transition [all_inputs]
    set_load $load [all_outputs]
}

# Return the worst path end of a port, or "" where none is constrained
proc worst_end {port delay} {
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Split a full_clock_expanded report into pin points and the named terms of the arrival and required sides
proc parse_report {text} {
    set points {}
    set terms {}
    set side arrival
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set numbers {}
        while {[llength $words] && [string is double -strict [lindex $words 0]]} {
            lappend numbers [lindex $words 0]
            set words [lrange $words 1 end]
        }
        if {![llength $numbers]} continue
        set rf ""
        if {[lindex $words 0] in {^ v}} {
            set rf [expr {[lindex $words 0] eq "^" ? "rise" : "fall"}]
            set words [lrange $words 1 end]
        }
        set description [join $words " "]
        if {$rf ne "" && [regexp {^(\S+) \(([^()]*)\)$} $description -> pin cell]} {
            set cap ""
            set slew ""
            switch [llength $numbers] {
                4 {lassign $numbers cap slew delay time}
                3 {lassign $numbers slew delay time}
                2 {lassign $numbers delay time}
                default {error "unparsed report line '$line'"}
            }
            lappend points [dict create side $side pin $pin rf $rf cell $cell cap $cap slew $slew delay $delay \
                time $time]
            continue
        }
        if {$description eq "slack (MET)" || $description eq "slack (VIOLATED)"} continue
        set time [lindex $numbers end]
        set delay [expr {[llength $numbers] > 1 ? [lindex $numbers 0] : ""}]
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            dict set terms $side,edge $time
        } elseif {$description eq "data arrival time"} {
            if {$side eq "arrival"} {
                dict set terms arrival $time
                set side required
            }
        } elseif {$description eq "data required time"} {
            if {![dict exists $terms required]} {
                dict set terms required $time
            }
        } elseif {$side eq "required" && ![dict exists $terms required] && $delay ne ""} {
            dict set terms $side,$description $delay
        }
    }
    if {![dict exists $terms arrival] || ![dict exists $terms required] || ![llength $points]} {
        error "report without a data arrival, required time or pins:\n$text"
    }
    return [list $points $terms]
}

# Return {cond delay table} of the timing edge a path took between two pins: its condition, its delay in the timer
# before derates, and its Liberty table's delay. Only edges with an arc of the two transitions count, because the
# timer gives 0 for the missing ones.
proc path_arc {from to timing from_rf to_rf} {
    sta::redirect_string_begin
    report_dcalc -from $from -to $to -$timing -digits 4
    set text [sta::redirect_string_end]
    set starts [lmap pair [regexp -all -inline -indices {(?n)^Library:} $text] {lindex $pair 0}]
    set edges [get_timing_edges -from $from -to $to]
    if {[llength $starts] != [llength $edges]} {
        error "report_dcalc from [get_full_name $from] to [get_full_name $to] shows [llength $starts] edges,\
            the timer has [llength $edges]"
    }
    set marks {rise ^ fall v}
    set arc "[pin_name $from] [dict get $marks $from_rf] -> [pin_name $to] [dict get $marks $to_rf]"
    lappend starts [string length $text]
    set chosen ""
    foreach edge $edges start [lrange $starts 0 end-1] finish [lrange $starts 1 end] {
        set block [string range $text $start $finish]
        set found [string first "\n$arc\n" $block]
        if {$found < 0} continue
        if {![regexp {Delay = (-?[0-9.]+)} [string range $block $found end] -> table]} {
            error "report_dcalc from [get_full_name $from] to [get_full_name $to] has no delay of $arc"
        }
        set value [get_property $edge delay_${timing}_$to_rf]
        if {$chosen eq "" || ($timing eq "min" && $value < [lindex $chosen 1])
                || ($timing eq "max" && $value > [lindex $chosen 1])} {
            set cond ""
            catch {set cond [$edge cond]}
            set chosen [list $cond $value $table]
        }
    }
    if {$chosen eq ""} {
        error "no timing edge from [get_full_name $from] to [get_full_name $to] has an arc $arc"
    }
    return $chosen
}

# Return the other inputs of an instance that the path's startpoint also reaches
proc shared_inputs {from start} {
    set shared {}
    set instance [get_cells -of_objects $from]
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq [get_full_name $from]} continue
        set starts [lmap point [get_fanin -to $pin -startpoints_only] {get_full_name $point}]
        if {$start in $starts} {
            lappend shared [pin_name $pin]
        }
    }
    return [join $shared ,]
}

# Return the check edge's condition at the endpoint, the one whose margin is the report's
proc check_cond {clock_pin data_pin kind delay rf margin} {
    set best ""
    foreach edge [get_timing_edges -from $clock_pin -to $data_pin] {
        if {![string match "* $kind*" [get_property $edge full_name]]} continue
        set value [get_property $edge delay_${delay}_$rf]
        if {![string is double -strict $value]} continue
        set gap [expr {abs(abs($value) - abs($margin))}]
        if {$best eq "" || $gap < [lindex $best 0] - 1e-6} {
            set cond ""
            catch {set cond [$edge cond]}
            set best [list $gap $cond $value]
        }
    }
    if {$best eq ""} {
        return [list - ""]
    }
    return [lrange $best 1 2]
}

# Name a Liberty arc by its pins and when condition
proc arc_name {from to cond} {
    set name "[pin_name $from]->[pin_name $to]"
    if {$cond ne ""} {
        append name " when $cond"
    }
    return $name
}

proc field {value} {
    expr {$value eq "" ? "-" : $value}
}

# Trace the worst path of one arc, print its points and return its value in ps
proc trace_arc {clock port kind path_type end} {
    set key "$clock $port $kind"
    set direction [get_property [get_ports $port] direction]
    set start_pin [get_property $end startpoint]
    set start [get_full_name $start_pin]
    set endpoint [get_full_name [get_property $end endpoint]]

    # Report the path from the port or to it
    sta::redirect_string_begin
    if {$direction eq "input"} {
        report_checks -from [get_ports $port] -to [get_property $end endpoint] -path_delay $path_type \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 4
    } else {
        report_checks -to [get_ports $port] -path_delay $path_type -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 4
    }
    set text [sta::redirect_string_end]
    lassign [parse_report $text] points terms

    # Launch clock up to the startpoint, data after it, capture clock on the required side
    set start_is_port [expr {[llength [find_port $start]] == 1}]
    set part launch
    set other [expr {$path_type eq "min" ? "max" : "min"}]
    set previous ""
    set start_time ""
    foreach point $points {
        dict with point {}
        if {$side eq "required"} {
            set part capture
        } elseif {$start_is_port && $pin eq $start} {
            set part data
        }
        set timing [expr {$side eq "arrival" ? $path_type : $other}]
        set object [find_pin $pin]
        set kind_of wire
        set cond ""
        set edge_delay ""
        set table ""
        set shared ""
        set slew_in ""
        if {$cell in {in out}} {
            set kind_of port
        } elseif {$previous ne "" && [dict get $previous side] eq $side
                && [file dirname [dict get $previous pin]] eq [file dirname $pin]
                && [get_property $object direction] eq "output"} {
            set kind_of cell
            set from [find_pin [dict get $previous pin]]
            lassign [path_arc $from $object $timing [dict get $previous rf] $rf] cond edge_delay table
            set cond [arc_name $from $object $cond]
            set slew_in [dict get $previous slew]
            if {$part eq "data" && [get_full_name $from] ne $start} {
                set shared [shared_inputs $from $start]
            }
        } elseif {$previous ne ""} {
            set slew_in [dict get $previous slew]
        }
        if {$part eq "data" && $start_time eq ""} {
            set start_time $time
        }
        set label [expr {$kind_of eq "cell" ? $cell : $kind_of}]
        puts [join [list point $key $part $pin $rf $label [field $slew_in] [field $slew] [field $cap] $delay $time \
            [field $cond] [field $edge_delay] [field $table] [field $shared]] "\t"]
        if {!$start_is_port && $part eq "launch" && $pin eq $start} {
            set part data
        }
        set previous $point
    }

    # Name the check arc at the endpoint
    set arrival [dict get $terms arrival]
    set required [dict get $terms required]
    set uncertainty 0
    if {[dict exists $terms "required,clock uncertainty"]} {
        set uncertainty [dict get $terms "required,clock uncertainty"]
    }
    if {$direction eq "input"} {
        set check_kind [expr {$kind eq "setup" ? "setup" : "hold"}]
        set margin [dict get $terms "required,library $check_kind time"]
        set clock_point [lindex [lsearch -all -inline -index 1 $points required] end]
        set data_point [lindex [lsearch -all -inline -index 1 $points arrival] end]
        set clock_object [find_pin [dict get $clock_point pin]]
        set data_object [find_pin [dict get $data_point pin]]
        set data_rf [dict get $data_point rf]
        lassign [check_cond $clock_object $data_object $check_kind $path_type $data_rf $margin] cond value
        set cond [arc_name $clock_object $data_object $cond]
        foreach name {"clock reconvergence pessimism" "clock uncertainty"} {
            if {[dict exists $terms "required,$name"]} {
                puts [join [list term $key $name [dict get $terms "required,$name"]] "\t"]
            }
        }
        puts [join [list term $key "library $check_kind time" $margin [field $cond] [field $value]] "\t"]

        # Setup and hold times against the clock at its port, less the uncertainty, which the views leave out
        set edge [dict get $terms required,edge]
        set data [expr {$arrival - $start_time}]
        set clock [expr {$required - $uncertainty - $edge}]
        set value [expr {$kind eq "setup" ? $data - $clock : $clock - $data}]
    } else {
        set value [expr {$arrival - [dict get $terms arrival,edge]}]
    }
    return [list $value $start $endpoint]
}

set ::label [setting TRACE_LABEL]
if {[catch {
    set settings [setting TRACE_SETTINGS]
    if {$settings ni {writer check}} {
        error "unknown settings '$settings', expected writer or check"
    }
    set arcs [setting TRACE_ARCS]
    read_design $settings [setting TRACE_TRANSITION] [setting TRACE_LOAD] $arcs
    foreach clock [all_clocks] {
        puts [format "period %s %.3f" [get_name $clock] [get_property $clock period]]
    }

    # Trace every arc, and give the check's own figure beside the traced one
    foreach {clock port} $arcs {
        set period [get_property [get_clocks $clock] period]
        set direction [get_property [get_ports $port] direction]
        foreach delay {max min} {
            if {$direction eq "input"} {
                set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            } else {
                set kind [expr {$delay eq "max" ? "late" : "early"}]
            }
            set end [worst_end $port $delay]
            if {$end eq ""} {
                puts [join [list arc $clock $port $kind none none - -] "\t"]
                continue
            }
            set slack [get_property $end slack]
            if {$delay eq "max"} {
                set figure [expr {$period - $slack}]
            } elseif {$direction eq "input"} {
                set figure [expr {-$slack}]
            } else {
                set figure $slack
            }
            lassign [trace_arc $clock $port $kind $delay $end] value start endpoint
            puts [join [list arc $clock $port $kind [format %.4f $figure] [format %.4f $value] $start $endpoint] "\t"]
            progress "$kind arc of $port from $clock: [format %.3f $value] ps to $endpoint"
        }
    }
} message]} {
    puts "handoff_trace: $::label: FAIL, $message"
    exit 2
}
progress "done"
