# Hold slack at FF by parasitic estimate

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "hold_margins: $name is not set"
    }
    return [string trim $::env($name)]
}

# Read the libraries of both corners and the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [setting MARGIN_ODB]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the SDC in the layout mode against the built tree
set ::env(SDC_MODE) layout
set ::clock_tree_built 1
source [setting PROJECT_SDC]
set_propagated_clock [all_clocks]

# Return the hold slack of every endpoint at the fast corner within the window, as a dict
set window [setting MARGIN_WINDOW]
proc endpoint_slacks {} {
    with_output_to_variable text {report_checks -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1 \
        -format end -slack_max $::window -digits 3}
    set slacks [dict create]
    set parsed 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)(\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin cell required arrival slack]} {
            dict set slacks $pin $slack
            incr parsed
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
            error "hold_margins: unparsed line: $line"
        }
    }
    if {$parsed == 0} {
        error "hold_margins: no endpoint read from the timing report"
    }
    return $slacks
}

# Take the slacks with each estimate and with each extraction
set estimates {}
estimate_parasitics -placement
lappend estimates placement [endpoint_slacks]
puts "hold_margins: placement estimate read"
global_route -congestion_iterations 30
estimate_parasitics -global_routing
lappend estimates global_route [endpoint_slacks]
puts "hold_margins: global-route estimate read"
foreach {name path} [setting MARGIN_EXTRACTIONS] {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $path
    }
    lappend estimates $name [endpoint_slacks]
    puts "hold_margins: extraction $name read"
}

# Write each endpoint's slack under every estimate, for endpoints inside the window under all of them
set names [dict keys $estimates]
set reference [dict get $estimates [lindex $names end]]
set out [open [setting MARGIN_TABLE] w]
puts $out "endpoint\t[join $names \t]"
set rows 0
dict for {pin slack} $reference {
    set values {}
    foreach name $names {
        set table [dict get $estimates $name]
        if {![dict exists $table $pin]} break
        lappend values [dict get $table $pin]
    }
    if {[llength $values] == [llength $names]} {
        puts $out "$pin\t[join $values \t]"
        incr rows
    }
}
close $out
puts "hold_margins: $rows endpoints written to [setting MARGIN_TABLE]"
