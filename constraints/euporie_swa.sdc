# Euporie-SWA constraints

# Pick the mode. The layout flow runs its own mode, timed as func with the test controls left free.
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "unknown timing mode '$mode', expected func, shift or layout"
}

# Core clock
if {$mode ne "shift"} {
    set core_period 740.7
} else {
    set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# Control clock
if {$mode ne "shift"} {
    set control_period 5000.0
} else {
    set control_period 10000.0
}
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]

# Clock transition at every pin of both trees, at every corner. The tree builder aims its sinks below it too.
set clock_transition 70.0
set_max_transition -clock_path $clock_transition [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_64x256 */fakeram_256x128}]

# Hold the test controls low in func and high in shift, because each mode times one setting of the scan muxes, clock gate overrides and reset bypass.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The layout mode holds test_mode low as func does, and leaves scan_en free, so that it gets a buffer tree and hold repair covers both settings of the scan muxes.
    # Paths from scan_en are false there, because it is static in every mode that is signed off.
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -from [get_ports scan_en]

    # Aim hold repair further at the memories' inputs than at registers, because their long input wires read up to
    # 11.5 ps better in the layout tool's extraction than in sign-off's, against 5.9 ps at registers.
    set memory_clock_pins [get_pins *.u_macro/clk]
    if {[llength $memory_clock_pins] != 18} {
        error "layout mode: [llength $memory_clock_pins] memory clock pins found, expected 18"
    }
    set_clock_uncertainty -hold [expr {8 + $::env(LAYOUT_MEMORY_HOLD_MARGIN)}] $memory_clock_pins
}

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Input stream
set stream_inputs [get_ports {in_valid in_data[*] in_coord[*]}]
set stream_outputs [get_ports in_ready]
if {$mode ne "shift"} {
    set stream_delay 330.0
} else {
    set stream_delay [expr {0.3 * $core_period}]
}
set_input_delay {*}$core_clock -max $stream_delay $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_delay $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Output stream
set drain_inputs [get_ports out_ready]
set drain_outputs [get_ports {out_valid out_data[*] out_index[*]}]
if {$mode ne "shift"} {
    set drain_delay 300.0
} else {
    set drain_delay [expr {0.3 * $core_period}]
}
set_input_delay {*}$core_clock -max $drain_delay $drain_inputs
set_input_delay {*}$core_clock -min 0.0 $drain_inputs
set_output_delay {*}$core_clock -max $drain_delay $drain_outputs
set_output_delay {*}$core_clock -min 0.0 $drain_outputs

# Control port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
if {$mode ne "shift"} {
    set csr_delay 2500.0
} else {
    set csr_delay [expr {0.3 * $control_period}]
}
set_input_delay {*}$control_clock -max $csr_delay $csr_inputs
set_input_delay {*}$control_clock -min 0.0 $csr_inputs
set_output_delay {*}$control_clock -max $csr_delay $csr_outputs
set_output_delay {*}$control_clock -min 0.0 $csr_outputs

# Scan chains 0 to 15 and test controls
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set core_test_delay [expr {0.3 * $core_period}]
set_input_delay {*}$core_clock -max $core_test_delay $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max $core_test_delay $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs

# Scan chain 16
set control_test_delay [expr {0.3 * $control_period}]
set_input_delay {*}$control_clock -max $control_test_delay [get_ports {scan_in[16]}]
set_input_delay {*}$control_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$control_clock -max $control_test_delay [get_ports {scan_out[16]}]
set_output_delay {*}$control_clock -min 0.0 [get_ports {scan_out[16]}]

# Aim hold repair further at the data inputs in the layout mode, because sign-off measures their budgets from a
# register near the final layout's mean clock arrival, which moved input hold by up to 7.6 ps against the repair
# after routing
if {$mode eq "layout"} {
    set port_margin [expr {-1.0 * $::env(LAYOUT_PORT_HOLD_MARGIN)}]
    set_input_delay {*}$core_clock -min $port_margin [concat $stream_inputs $drain_inputs $core_test_inputs]
    set_input_delay {*}$control_clock -min $port_margin [concat $csr_inputs [get_ports {scan_in[16]}]]
}

# Both reset inputs are asynchronous and first meet a two-stage synchronizer, so their delay is bounded to one core period and hold is not checked.
set reset_inputs [get_ports {rst_n ctl_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
set_false_path -hold -from $reset_inputs

# Crossings from clk to ctl_clk pass a synchronizer or are held data behind a synchronized acknowledge, so their delay is bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# Crossings from ctl_clk to clk pass a synchronizer or are held data behind a synchronized request, so their delay is bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
