# Endpoint slacks of one layout, one corner and one mode

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc progress {text} {
    puts "metal_disturbance: $text"
    flush stdout
}

set def_file [need_file [setting DISTURBANCE_DEF]]
set spef [need_file [setting DISTURBANCE_SPEF]]
set corner [setting DISTURBANCE_CORNER]
set mode [setting DISTURBANCE_MODE]
set out [setting DISTURBANCE_OUT]
set root [file normalize [file join [file dirname [info script]] ..]]

# Read Liberty, LEF, the layout and its extracted parasitics
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
suppress_message STA 1212
suppress_message STA 1140
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach memory $memories {
    read_liberty [need_file $platform/lib/NLDM/$memory.lib]
}
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach memory $memories {
    read_lef [need_file $platform/lef/$memory.lef]
}
progress "reading $def_file and $spef at $corner in $mode mode"
read_def $def_file
read_spef $spef
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
source [need_file $root/constraints/euporie_swa.sdc]
set_propagated_clock [all_clocks]
set references {}
foreach clock {clk ctl_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    lappend references "$clock [expr {$index < 0 ? {none} : [get_full_name [lindex $words [expr {$index + 1}]]]}]"
}
progress "port budget reference: [join $references {, }]"

report_worst_slack -max
report_worst_slack -min

# Write the setup and hold slack of every endpoint, in ps
set file [open $out w]
puts $file "endpoint\tsetup_ps\thold_ps"
set count 0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.3f $setup] : "-"}]
    set hold [expr {[string is double -strict $hold] && abs($hold) < 1e6 ? [format %.3f $hold] : "-"}]
    puts $file "[get_full_name $pin]\t$setup\t$hold"
    incr count
}
close $file
progress "wrote $count endpoints to $out"

# List the nets on the worst setup and hold path of each endpoint asked for
if {[info exists ::env(DISTURBANCE_TRACE)] && $::env(DISTURBANCE_TRACE) ne ""} {
    set trace [open [setting DISTURBANCE_TRACE_OUT] w]
    foreach name [split [string trim [read [set input [open [need_file $::env(DISTURBANCE_TRACE)]]]]] "\n"] {
        if {$name eq ""} {
            continue
        }
        foreach side {max min} {
            if {[catch {find_timing_paths -to [get_pins $name] -path_delay $side -group_path_count 1} paths]} {
                puts $trace "$name\t$side\t-\t\t"
                continue
            }
            foreach path $paths {
                set nets {}
                foreach point [get_property $path points] {
                    set net [get_nets -quiet -of_objects [get_property $point pin]]
                    if {$net ne ""} {
                        lappend nets [get_full_name $net]
                    }
                }
                set clocks {}
                foreach pin_name [list [get_full_name [get_property $path startpoint]] $name] {
                    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
                    if {$cell ne ""} {
                        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                            set clock_net [get_nets -quiet -of_objects $clock_pin]
                            if {$clock_net ne ""} {
                                lappend clocks [get_full_name $clock_net]
                            }
                        }
                    }
                }
                puts $trace "$name\t$side\t[get_full_name [get_property $path startpoint]]\t[join [lsort -unique $nets] ,]\t[join [lsort -unique $clocks] ,]"
            }
        }
    }
    close $trace
    progress "traced the listed endpoints"
}
