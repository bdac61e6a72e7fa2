# Timing after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summary, unconstrained ends and the worst paths, one for each endpoint
set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -unconstrained -format end -group_path_count 5 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {input_pins fanout} -digits 1 >> $report
puts "Timing report: $report"
