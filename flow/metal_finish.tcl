# Metal fix: netlist, GDS and the fix's report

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
    puts "metal_finish: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Read the fixed layout
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
set lef_dir $platform/lef
read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_lef [need_file $lef_dir/$memory.lef]
}
set out [file normalize [setting METAL_DIR]]
set final_def [need_file $out/final.def]
progress "reading $final_def"
read_def $final_def
set db [ord::get_db]
set block [ord::get_db_block]
set failures {}

# Check the wiring and the rules of the tech LEF on the whole layout
set wiring_faults [check_wiring -verbose]
drt::check_drc -output_file $out/final_drc.rpt
set drc_count 0
set report [open $out/final_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $report
progress "router's rule check: $drc_count violations; wiring check: $wiring_faults faults"
if {$drc_count > 0} {
    lappend failures "$drc_count rule violations in $out/final_drc.rpt"
}

# Write the netlist without the physical cells
set physical {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v
progress "wrote $out/final.v"

# Stream the GDS as the recovery does, with the flow's layer file rewritten to absolute LEF paths
set flow_lyt [need_file [file normalize [setting METAL_KLAYOUT_TECH]]]
set flow_results [file normalize [setting METAL_FLOW_RESULTS]]
set lyt_text [read [set input [open $flow_lyt]]]
close $input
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
progress "writing $out/final.gds"
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$final_def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py > $out/gds.log 2>@1
if {[regexp -line {^.*(ERROR|Error).*$} [read [set log [open $out/gds.log]]] line]} {
    lappend failures "GDS merge reported: $line"
}
close $log

if {[llength $failures]} {
    foreach failure $failures {
        progress "FAIL $failure"
    }
    exit 1
}
progress "done"
