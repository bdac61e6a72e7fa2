# Timing view probe

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff_liberty: $name is not set"
    }
    return [string trim $::env($name)]
}

set liberty [setting HANDOFF_LIBERTY]
set cell_name [setting HANDOFF_CELL]
set work [setting HANDOFF_PROBE_DIR]
if {![file isfile $liberty]} {
    error "handoff_liberty: cannot read $liberty"
}
file mkdir $work

# Read the view and list its ports, bus members one by one
read_liberty $liberty
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
    error "handoff_liberty: $liberty holds [llength $cells] cells named $cell_name"
}
set library [get_name [[lindex $cells 0] liberty_library]]
foreach pin [get_lib_pins $library/$cell_name/*] {
    if {![$pin is_bus]} {
        puts "port [get_name $pin] [get_property $pin direction]"
    }
}

# Read the technology and the abstract where the tool links only placed designs
if {[info commands read_lef] ne ""} {
    foreach lef [setting HANDOFF_LEFS] {
        read_lef $lef
    }
}

# Time clk to out_valid through one instance, with the tree's latency counted as the top will see it
set channel [open $work/probe.v w]
puts $channel "module handoff_probe (clk, out_valid);\n  input clk;\n  output out_valid;\n  $cell_name block (.clk(clk), .out_valid(out_valid));\nendmodule"
close $channel
read_verilog $work/probe.v
link_design handoff_probe
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports clk]
set_load 5 [get_ports out_valid]
set_output_delay 0 -clock clk [get_ports out_valid]

foreach side {max min} {
    set arrival ""
    sta::redirect_string_begin
    report_checks -to [get_ports out_valid] -path_delay $side -digits 2
    set text [sta::redirect_string_end]
    regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
    if {![string is double -strict $arrival]} {
        error "handoff_liberty: no $side path from clk to out_valid in $liberty"
    }
    puts "clock_to_output $side $arrival"
}
