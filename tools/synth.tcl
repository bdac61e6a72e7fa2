# Synthesis of euporie_swa

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS]

# Read slow libraries, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Tie cells
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW] -per_port

# Keep registers by name and in their own polarity, so that every register reaches the layout and the checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Read the design, with the product's defines where a build gives them
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define [string trim $::env(SYNTH_DEFINES)] {
        lappend defines -define $define
    }
}
read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}$defines {*}[setting SYNTH_RTL]
link_design [setting SYNTH_TOP]

# Keep every instantiated clock gate
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

# Constraints of the func mode
set ::env(SDC_MODE) func
read_sdc -read_dir [file dirname [setting SYNTH_SDC_HELPER]] [setting SYNTH_SDC]

# Build, with the stages that guide the equivalence check; they do not change the netlist
synthesize -stages [file join $out_dir stages]
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
