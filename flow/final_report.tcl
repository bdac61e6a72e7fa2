# Final report

# Read the extracted parasitics for each corner, since one read serves only the first
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

# List the scan chains as routed
source [file join [file dirname [info script]] scan_chains.tcl]
write_scan_chains $::env(SCAN_CHAIN_FILE)
