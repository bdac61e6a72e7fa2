# Finishing settings

# Report both corners with their own parasitics, and list the scan chains of the final netlist
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Leave static drop to sign-off, because the flow's analysis stops on the M8 and M9 straps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
