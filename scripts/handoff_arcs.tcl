# Port arcs of the block and of its timing view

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
    puts "handoff_arcs: $::side: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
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

# Return {clock port kind ps endpoint} of each arc. With the port delays at 0 and no uncertainty, an output's late
# and early arrival are the period less the setup slack and the hold slack, and an input's setup and hold times are
# the period less the setup slack and the hold slack negated.
proc measure_arcs {arcs} {
    set found {}
    foreach {clock port} $arcs {
        set period [get_property [get_clocks $clock] period]
        set direction [get_property [get_ports $port] direction]
        foreach delay {max min} {
            set end [worst_end $port $delay]
            if {$direction eq "input"} {
                set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            } else {
                set kind [expr {$delay eq "max" ? "late" : "early"}]
            }
            if {$end eq ""} {
                lappend found [list $clock $port $kind none -]
                continue
            }
            set slack [get_property $end slack]
            if {$delay eq "max"} {
                set value [expr {$period - $slack}]
            } elseif {$direction eq "input"} {
                set value [expr {-$slack}]
            } else {
                set value $slack
            }
            lappend found [list $clock $port $kind [format %.3f $value] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# Set the port conditions that both sides share: ideal port clocks, one input slew, the block's output load, and
# port delays of 0 against the clock at its port
proc port_conditions {arcs transition load} {
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_input_transition $transition [all_inputs]
    set_load $load [all_outputs]
    foreach {clock port} $arcs {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}

proc block_side {arcs transition load} {
    set def_file [need_file [setting HANDOFF_ARCS_DEF]]
    set spef_file [need_file [setting HANDOFF_ARCS_SPEF]]
    set sdc_file [need_file [setting HANDOFF_ARCS_SDC]]
    set work [file normalize [setting HANDOFF_ARCS_WORK]]
    file mkdir $work

    # Read one corner's libraries, the layout and its parasitics
    suppress_message STA 1212
    set libraries [setting HANDOFF_ARCS_LIBS]
    progress "reading [llength $libraries] Liberty files"
    foreach library $libraries {
        read_liberty [need_file $library]
    }
    set lefs [setting HANDOFF_ARCS_LEFS]
    progress "reading [llength $lefs] LEF files"
    foreach lef $lefs {
        read_lef [need_file $lef]
    }
    progress "reading $def_file"
    read_def $def_file

    # Keep the block's clocks, derates, case analysis and exceptions. The board's drivers and the port budgets
    # are left out, because the view is written without the first and times its ports without the second.
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}]
    set reference_sdc [file join $work [file rootname [file tail $sdc_file]]_block.sdc]
    set channel [open $reference_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    set dropped [expr {[llength $lines] - [llength $kept]}]
    progress "dropped $dropped driving cell and port delay lines into [file tail $reference_sdc]"

    progress "reading the constraints in func mode"
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    read_sdc $reference_sdc
    port_conditions $arcs $transition $load
    progress "reading $spef_file"
    read_spef $spef_file

    foreach clock [all_clocks] {
        puts [format "period %s %.3f" [get_name $clock] [get_property $clock period]]
    }
    foreach arc [measure_arcs $arcs] {
        puts "arc [join $arc]"
    }
}

proc view_side {arcs transition load} {
    set liberty [need_file [setting HANDOFF_ARCS_LIBERTY]]
    set cell_name [setting HANDOFF_ARCS_CELL]
    set periods [setting HANDOFF_ARCS_PERIODS]
    set derate [setting HANDOFF_ARCS_DERATE]
    set work [file normalize [setting HANDOFF_ARCS_WORK]]
    file mkdir $work

    # Place one instance with both clocks and the probed ports brought out, under plain names
    read_liberty $liberty
    set nets {}
    set index 0
    foreach port [concat [dict keys $periods] [lmap {clock port} $arcs {set port}]] {
        if {![dict exists $nets $port]} {
            dict set nets $port [expr {[dict exists $periods $port] ? $port : "p[incr index]"}]
        }
    }
    set declarations {}
    set connections {}
    dict for {port net} $nets {
        set pins [get_lib_pins -quiet */$cell_name/$port]
        if {[llength $pins] != 1} {
            error "$liberty has no single pin $port on cell $cell_name"
        }
        lappend declarations "  [get_property [lindex $pins 0] direction] $net;"
        lappend connections ".$port\($net\)"
    }
    set channel [open $work/arcs_top.v w]
    puts $channel "module arcs_top ([join [dict values $nets] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $cell_name block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work/arcs_top.v
    link_design arcs_top

    # Clock both clock ports as the block does, and derate the instance as the top is told to
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set renamed [lmap {clock port} $arcs {list $clock [dict get $nets $port]}]
    set renamed [concat {*}$renamed]
    port_conditions $renamed $transition $load
    lassign $derate early late
    progress "derating the view's arcs by $early early and $late late"
    set cells [get_lib_cells */$cell_name]
    set_timing_derate -early -cell_delay $early $cells
    set_timing_derate -late -cell_delay $late $cells
    set_timing_derate -early -cell_check $early $cells
    set_timing_derate -late -cell_check $late $cells

    # Print under the block's port names
    set names [dict create {*}[lreverse $nets]]
    foreach arc [measure_arcs $renamed] {
        puts "arc [join [lreplace $arc 1 1 [dict get $names [lindex $arc 1]]]]"
    }
}

set ::side [setting HANDOFF_ARCS_SIDE]
set arcs [setting HANDOFF_ARCS]
set transition [setting HANDOFF_ARCS_TRANSITION]
set load [setting HANDOFF_ARCS_LOAD]
if {[catch {
    if {$::side eq "block"} {
        block_side $arcs $transition $load
    } elseif {$::side eq "view"} {
        view_side $arcs $transition $load
    } else {
        error "unknown side '$::side', expected block or view"
    }
} message]} {
    puts "handoff_arcs: $::side: FAIL, $message"
    exit 2
}
progress "done"
