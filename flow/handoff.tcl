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

set started [clock seconds]
set view [setting HANDOFF_VIEW]
set output [file normalize [setting HANDOFF_OUTPUT]]
set odb_file [need_file [setting HANDOFF_ODB]]
file mkdir [file dirname $output]

if {$view eq "lef"} {
    # Read the routed block
    progress "reading $odb_file"
    read_db $odb_file
    set block [ord::get_db_block]

    # Take the M7 reservation off, so that the top sees its bands as free tracks.
    # The block's own M7 metal stays out of the bands, so the abstract then has no M7 obstruction there.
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
    progress "reading $odb_file"
    read_db $odb_file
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

} else {
    error "handoff: unknown view '$view', expected lef or liberty"
}

need_file $output
progress "wrote $output in [expr {[clock seconds] - $started}] s"
