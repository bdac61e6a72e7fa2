# Global route finishing

# Repair slew and load once more, because hold repair can leave a small buffer on a long net, and then hold again
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
