# Detailed route finishing

# Repair hold and setup once more on extracted routes, because routing and extraction take several picoseconds of
# hold off the global-route estimate at the memories' write data
source $::env(ROUTED_REPAIR_TCL)
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/route_summary.tcl
