# Clock tree settings

# Tree of BUFx12-class buffers, with the memories hung on it afterwards. Leaf clusters of at most 20 registers within
# 30 um keep the leaf nets short: on the placed 1.5 GHz design they took the mean register arrival 8.5 ps earlier on the
# placement estimate than clusters of 24 within 40 um (313.3 against 321.8 ps), toward release 1.3's insertion delay.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 30

# Memory clocks tapped so far up the tree that they arrive this lead before the nearest leaf, at the fast corner,
# with each added buffer and its wire counted at the stage delay
export MEMORY_CLOCK_LEAD = 25
export MEMORY_CLOCK_STAGE_DELAY = 16

# Clock buffers upsized where a load's transition on the placement estimate is above this, in ps
export CLOCK_UPSIZE_SLEW = 52

# Repair after the SDC is read again with the built tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 7

# Scan chains ordered after the tree, leaves within this many picoseconds of arrival taken by distance
export SCAN_REORDER_SKEW_STEP = 5

# Mean register clock arrival at SS of release 1.3, which the SoC's clock is balanced to, and how much later the
# placement estimate after the tree reads than the routed layout (run of the unchanged RTL at 666.6 ps: 325.0 against
# 308.4 ps for clk, 203.0 against 189.0 ps for ctl_clk). A clock that arrives earlier gets root delay buffers.
export CLOCK_MEAN_TARGETS = clk 292.6 ctl_clk 178.4
export CLOCK_MEAN_ESTIMATE_OFFSETS = clk 16.6 ctl_clk 14.0
export CLOCK_ROOT_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_ROOT_DELAY_TOLERANCE = 5
