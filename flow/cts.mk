# Clock tree settings

# Tree of BUFx12-class buffers, with the memories hung on it afterwards
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Repair after the SDC is read again with the built tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10
