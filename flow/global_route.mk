# Global route settings

# Hold margin of the repair against global routes. The stock repair is skipped, so that the finishing script repairs
# limits, setup and hold once, with the project's hold repair options.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_HOLD_MARGIN = 7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl
