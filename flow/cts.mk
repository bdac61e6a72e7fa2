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
# A memory's clock gate goes beside the memory, before the chain's last buffer, as one more stage
export MEMORY_CLOCK_GATE_AT_TAP = 0
# With the gate at the chain's start, no buffer beside it to take its load
export MEMORY_CLOCK_GATE_BUFFER = 0
# Chains start at most this many levels above the leaf, with at most this many on one tree net
export MEMORY_CLOCK_MOST_LEVELS = 3
export MEMORY_CLOCK_TAPS_PER_NET = 3
# The start of each chain is predicted from the lead, not chosen by timing each start
export MEMORY_CLOCK_MEASURED = 0

# Clock buffers and clock gates upsized where a load's transition on the placement estimate is above this, in ps
export CLOCK_UPSIZE_SLEW = 52

# Repair after the SDC is read again with the built tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 7

# Scan chains ordered after the tree, leaves within this many picoseconds of arrival taken by distance
export SCAN_REORDER_SKEW_STEP = 5

# Mean register clock arrival at SS that the root delay aims at, and how much later the placement estimate after the
# tree reads than the routed layout. The SoC's clock is balanced to release 1.3's means (clk 292.6, 219.8 and 179.3 ps
# at SS, TT and FF; ctl_clk 178.4, 135.2 and 111.0 ps), and each corner must stay within 10 ps of them. With the
# buffers above the leaves in SLVT, the 1.5 GHz clk tree scales from SS as about 0.77 at TT and 0.65 at FF (release
# 1.3's: 0.751 and 0.613), so only SS means from about 283 to 291 ps meet all three. The estimate's offset from the
# routed mean moved between 5.6 and 13.4 ps over the trials, more than that window allows, so the aims and offsets
# were set on trial layouts of this RTL and flow, which repeat exactly at eight threads.
# With the memories behind their clock gates, the clk tree came out at 280.5 ps at SS on the router's extraction with
# no root delay (sign-off read 281.0, 11.6 ps early), and one root delay buffer of the smallest step found, a BUFx6f
# in SLVT (10.6 ps on the estimate, among the sizes below and the SLVT ones), took FF to 189.5 ps, 10.2 ps late. Keeping the tree's top two levels of buffers in LVT
# (CLOCK_LVT_ROOT_LEVELS) adds about 9 ps at SS and 3 ps at FF, and centres clk without a root delay: the estimate
# then reads 303.0 ps, above the goal below, and the routed layout 289.6, 221.6 and 185.7 ps at SS, TT and FF. One
# level kept LVT gave 284.3 and 183.5 ps. ctl_clk takes one root delay buffer and reads 178.6, 137.2 and 115.1 ps.
export CLOCK_MEAN_TARGETS = clk 287.0 ctl_clk 178.4
export CLOCK_MEAN_ESTIMATE_OFFSETS = clk 13.4 ctl_clk 12.6
# Root delay buffer, about 12 ps a step at SS, and the sizes tried for the last one
export CLOCK_ROOT_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_ROOT_DELAY_TRIMS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export CLOCK_ROOT_DELAY_TOLERANCE = 5
# Levels below each clock port whose buffers stay LVT, above the SLVT part of the tree
export CLOCK_LVT_ROOT_LEVELS = clk 2 ctl_clk 0
