# Detailed route settings

# Repair hold on the extracted routes, then count unrouted nets for the checks, before the flow stops on them
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_finish.tcl
export ROUTED_SETUP_MARGIN = 25
export ROUTED_HOLD_MARGIN = 6
export FLOW_DIR
