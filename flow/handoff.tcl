# Hand-off views

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff: $name is not set"
    }
    return [string trim $::env($name)]
}

proc progress {text} {
    puts "handoff: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "handoff: cannot read $path"
    }
    return $path
}

# Read the technology, cell and memory LEFs, then the layout
proc read_layout {} {
    set lefs [setting HANDOFF_LEFS]
    progress "reading [llength $lefs] LEF files"
    foreach lef $lefs {
        read_lef [need_file $lef]
    }
    set def_file [need_file [setting HANDOFF_DEF]]
    progress "reading $def_file"
    read_def $def_file
}

# Scale the delay tables of a written model by the block's derate. The writer derates the setup, hold and pulse
# checks but leaves clock-to-output arcs nominal, which the top would then read 5% optimistic on both sides.
# The early arc of each pair carries an sdf_cond. The clock tree path groups stay nominal for balancing.
proc derate_delay_arcs {path early late} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall
        three_state_enable three_state_disable clear preset}
    set result {}
    set group {}
    set depth 0
    set counts {early 0 late 0}
    foreach line $lines {
        if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {!$depth} {
            lappend result $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue

        # Scale the cell delay tables of a whole delay arc group
        set text [join $group "\n"]
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $text -> type] && $type in $delay_types} {
            set side [expr {[regexp {\ysdf_cond\s*:} $text] ? "early" : "late"}]
            set factor [expr {$side eq "early" ? $early : $late}]
            dict incr counts $side
            set table ""
            set scaled {}
            foreach entry $group {
                if {[regexp {^\s*(\w+)\s*\(} $entry -> name] && $name ne "values"} {
                    set table $name
                }
                set row {^(\s*(?:values\()?)"([^"]*)"(.*)$}
                if {$table in {cell_rise cell_fall} && [regexp $row $entry -> head numbers tail]} {
                    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
                    set entry "$head\"$numbers\"$tail"
                }
                lappend scaled $entry
            }
            set group $scaled
        }
        lappend result {*}$group
        set group {}
    }
    if {$depth} {
        error "handoff: $path ends inside a timing group"
    }
    if {[dict get $counts early] != [dict get $counts late]} {
        error "handoff: $path has [dict get $counts early] early and [dict get $counts late] late delay arcs, not pairs"
    }

    set channel [open $path w]
    puts $channel [join $result "\n"]
    close $channel
    return [dict get $counts late]
}

set started [clock seconds]
set view [setting HANDOFF_VIEW]
set output [file normalize [setting HANDOFF_OUTPUT]]
file mkdir [file dirname $output]

if {$view eq "lef"} {
    read_layout
    set block [ord::get_db_block]

    # Take any M7 band obstruction off, so that the top sees its bands as free tracks. The final layout has none,
    # the routed one has the reservation. The block's own M7 metal stays out of the bands either way.
    source [file join [file dirname [info script]] m7_bands.tcl]
    set bands [m7_band_ranges]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        foreach range $bands {
            lassign $range low high
            if {[$box xMin] >= $low && [$box xMax] <= $high} {
                odb::dbObstruction_destroy $obstruction
                incr removed
                break
            }
        }
    }
    progress "removed $removed M7 band obstructions of [llength $bands] bands"
    if {[llength [$block getObstructions]]} {
        progress "[llength [$block getObstructions]] other obstructions stay in the abstract"
    }

    # Block the guard track on each side of every band over the die height. The hand-off parasitics are extracted
    # with the reserved tracks filled and the guard tracks empty, so a top wire on a guard track would run one
    # pitch from block wires that the views never saw.
    set layer [[ord::get_db_tech] findLayer M7]
    set width [$layer getWidth]
    set die [$block getDieArea]
    foreach range $bands {
        lassign $range low high
        odb::dbObstruction_create $block $layer $low [$die yMin] [expr {$low + $width}] [$die yMax]
        odb::dbObstruction_create $block $layer [expr {$high - $width}] [$die yMin] $high [$die yMax]
    }
    progress "blocked [expr {2 * [llength $bands]}] M7 guard tracks"

    # Merge shapes rather than block whole layers, which would close the bands again
    write_abstract_lef -bloat_factor 10 $output

} elseif {$view eq "liberty"} {
    set corner [setting HANDOFF_CORNER]
    set sdc_file [need_file [setting HANDOFF_SDC]]
    set spef_file [need_file [setting HANDOFF_SPEF]]

    # Read one corner only, because with several loaded the fast view gets the slow clock-to-output
    set libraries [setting HANDOFF_LIBS]
    progress "reading [llength $libraries] Liberty files of corner $corner"
    foreach library $libraries {
        read_liberty [need_file $library]
    }
    read_layout
    progress "reading [file tail $spef_file]"
    read_spef $spef_file

    # Drop the board's driving cells from the constraints.
    # write_timing_model counts the clock port's driver into every arc, which the top would then count twice.
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set dropped [expr {[llength $lines] - [llength $kept]}]
    set work [file normalize [setting HANDOFF_WORK]]
    file mkdir $work
    set model_sdc [file join $work [file tail [file rootname $output]].sdc]
    set channel [open $model_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    progress "dropped $dropped set_driving_cell lines into [file tail $model_sdc]"

    # Read the constraints in func mode against the built tree
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # Write the model under a library name of its own corner
    set cell [setting HANDOFF_CELL]
    write_timing_model -library_name ${cell}_$corner -cell_name $cell $output

    # Carry the block's on-chip variation in every arc, so that the top applies none to this macro. Only the
    # design-wide derate is scaled in, which is exact while no output path passes a memory.
    set derate {early 1.0 late 1.0}
    foreach line $kept {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
            dict set derate $side $factor
        }
    }
    set pairs [derate_delay_arcs $output [dict get $derate early] [dict get $derate late]]
    progress "derated $pairs pairs of delay arcs by [dict get $derate early] early and [dict get $derate late] late"

} else {
    error "handoff: unknown view '$view', expected lef or liberty"
}

need_file $output
progress "wrote $output in [expr {[clock seconds] - $started}] s"
