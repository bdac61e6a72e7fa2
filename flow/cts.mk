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
# at SS, TT and FF; ctl_clk 178.4, 135.2 and 111.0 ps), and each corner must stay within 10 ps of them. The 1.5 GHz
# clk tree, SLVT above its leaves, scales from SS as about 0.77 at TT and 0.65 at FF (release 1.3's: 0.751 and 0.613),
# so only SS means from about 283 to 291 ps meet all three. The estimate's offset moved between 5.6 and 12.0 ps over
# the trials, so the aim and offset were set on trial layouts of this RTL and flow, which repeat exactly at eight
# threads: with these, the routed layout reads 284.8, 219.4 and 184.9 ps for clk and 177.7, 134.9 and 111.6 ps for
# ctl_clk at SS, TT and FF on the router's extraction.
export CLOCK_MEAN_TARGETS = clk 287.0 ctl_clk 178.4
export CLOCK_MEAN_ESTIMATE_OFFSETS = clk 5.6 ctl_clk 10.4
# Root delay buffer, about 12 ps a step at SS, and the sizes tried for the last one
export CLOCK_ROOT_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_ROOT_DELAY_TRIMS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export CLOCK_ROOT_DELAY_TOLERANCE = 5
