# Spare cell leakage

proc progress {text} {
    puts "spare_leakage: $text"
    flush stdout
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "spare_leakage: FAIL, $path is missing"
        exit 2
    }
    return $path
}

set def_file [need_file $::env(SPARE_LEAKAGE_DEF)]
set report_file $::env(SPARE_LEAKAGE_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}

# Read the TT libraries, the layout and the constraints
progress "reading the TT libraries"
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_${date}.lib.gz]
    }
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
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
progress "reading $def_file"
read_def $def_file
set ::env(SIGNOFF_MODE) func
read_sdc [need_file $::env(SPARE_LEAKAGE_SDC)]

# Take the block's leakage without the memories
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
    puts "spare_leakage: FAIL, unexpected power summary: $design"
    exit 2
}
set cells_mw [expr {([lindex $design 2] - [lindex $design 18]) * 1e3}]

# Sum the spares' leakage by kind
set spares [get_cells -quiet spare_i*]
if {![llength $spares]} {
    puts "spare_leakage: FAIL, no spare cell in $def_file"
    exit 1
}
set kinds [dict create]
set total 0.0
foreach cell $spares {
    set name [get_full_name $cell]
    if {![regexp {^spare_i\d+_([a-z]+)\d+$} $name -> kind]} {
        puts "spare_leakage: FAIL, $name is not a spare cell name"
        exit 2
    }
    set power [sta::instance_power $cell $scene]
    if {[llength $power] != 4} {
        puts "spare_leakage: FAIL, unexpected power of $name: $power"
        exit 2
    }
    set leakage [expr {[lindex $power 2] * 1e3}]
    dict incr count $kind
    dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + $leakage : $leakage}]
    set total [expr {$total + $leakage}]
}

# Write the report
set lines [list "TT leakage of $def_file, with the spares' inputs at their tied levels" ""]
lappend lines [format "%-10s %6s %14s" kind cells "leakage (nW)"]
foreach kind [lsort [dict keys $kinds]] {
    lappend lines [format "%-10s %6d %14.3f" $kind [dict get $count $kind] [expr {[dict get $kinds $kind] * 1e6}]]
}
lappend lines [format "%-10s %6d %14.3f" spares [llength $spares] [expr {$total * 1e6}]]
lappend lines ""
lappend lines [format "standard cells %.4f mW, of which the spares %.6f mW (%.2f%%)" $cells_mw $total [expr {100.0 * $total / $cells_mw}]]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
progress "report in $report_file"
