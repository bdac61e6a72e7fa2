# Detailed route settings

# Count unrouted nets for the checks, before the flow stops on them
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_summary.tcl
