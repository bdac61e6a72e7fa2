# Repair on extracted routes

# Repair setup and hold on the router's extraction, route the changes and extract again
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args $::env(HOLD_REPAIR_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
