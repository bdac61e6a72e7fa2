# Global route settings

# Hold margin of the repair against global routes, and a last repair of limits after it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export GLOBAL_ROUTE_HOLD_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl
