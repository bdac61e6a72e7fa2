# Detailed route finishing

# Repair hold and setup once more on extracted routes, because routing and extraction took about ten picoseconds
# of hold off the global-route estimate at the memories' write data
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/route_summary.tcl
