# Port margins: worst setup and hold slack of the paths at each group of ports, in one corner and mode
#
# Environment: PORT_CORNER (SS, TT or FF), PORT_MODE (func or shift), PORT_DEF, PORT_SPEF, PORT_REPORT.
# Writes one line a group: "group NAME setup SLACK_PS hold SLACK_PS paths N", with "none" where the group has
# no constrained path of that kind, and fails (exit 1) when a group has no port or no path at all.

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
    puts "port_margins: $::corner $::mode: $text"
    flush stdout
}

# The groups of the integration notes: name, ports and whether they are inputs
set groups {
    stream_inputs   {in_valid in_data[*] in_coord[*]}   1
    in_ready        {in_ready}                          0
    out_ready       {out_ready}                         1
    stream_outputs  {out_valid out_data[*] out_index[*]} 0
    csr_inputs      {csr_req csr_we csr_addr[*] csr_wdata[*]} 1
    csr_outputs     {csr_ack csr_rdata[*]}              0
    scan_in_clk     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                     scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]} 1
    scan_out_clk    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                     scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]} 0
    scan_in_ctl     {scan_in[16]}                       1
    scan_out_ctl    {scan_out[16]}                      0
}

# Return {slack paths} of the worst path of a kind at the ports, in ps, or {none 0}
proc worst_path {ports input kind} {
    set side [expr {$input ? "-from" : "-to"}]
    set ends [find_timing_paths $side $ports -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return [list none 0]
    }
    list [format %.1f $worst] [llength $ends]
}

proc run {} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set project [file normalize [file join [file dirname [info script]] ..]]
    set def_file [need_file [setting PORT_DEF]]
    set spef [need_file [setting PORT_SPEF]]
    set memories {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}

    progress "reading LEF and Liberty"
    set lef_dir $flow_home/platforms/asap7/lef
    set lib_dir $flow_home/platforms/asap7/lib/NLDM
    read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need_file $lef_dir/$memory.lef]
    }
    suppress_message STA 1212
    # The oldest library of each group, because SIMPLE_RVT_FF has a second, later one with the same cells
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$::corner\_nldm_*.lib*]]
            if {![llength $libraries]} {
                error "no $group $vt library for $::corner in $lib_dir"
            }
            read_liberty [lindex $libraries 0]
        }
    }
    foreach memory $memories {
        read_liberty [need_file $lib_dir/$memory.lib]
    }
    progress "reading $def_file and $spef"
    read_def $def_file
    read_spef $spef

    progress "reading the constraints in $::mode mode"
    set ::env(SDC_MODE) $::mode
    set ::clock_tree_built 1
    # Take the grade's constraints from GRADE_SDC, else the 1.5 GHz grade's
    set sdc_file $project/constraints/euporie_swa_1g5.sdc
    if {[info exists ::env(GRADE_SDC)]} {
        set sdc_file $::env(GRADE_SDC)
    }
    source [need_file $sdc_file]
    set_propagated_clock [all_clocks]

    set lines {}
    foreach {name patterns input} $::groups {
        set ports {}
        foreach pattern $patterns {
            set found [get_ports -quiet $pattern]
            if {![llength $found]} {
                error "no port matches $pattern"
            }
            lappend ports {*}$found
        }
        lassign [worst_path $ports $input max] setup setup_paths
        lassign [worst_path $ports $input min] hold hold_paths
        if {$setup eq "none" && $hold eq "none"} {
            error "group $name has no constrained path"
        }
        lappend lines "group $name setup $setup hold $hold paths [expr {max($setup_paths, $hold_paths)}]"
    }
    set report [open [setting PORT_REPORT] w]
    puts $report "corner $::corner mode $::mode layout $def_file parasitics $spef"
    puts $report [join $lines "\n"]
    close $report
    progress "[llength $lines] groups written to [setting PORT_REPORT]"
}

set corner [setting PORT_CORNER]
set mode [setting PORT_MODE]
if {[catch {run} message]} {
    puts "port_margins: FAIL, $message"
    exit 1
}
exit 0
