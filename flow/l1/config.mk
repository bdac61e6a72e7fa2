# Euporie-SWA one-lane derivative flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Design, at one lane
export SYNTH_DEFINES = EUPORIE_SWA_PRODUCT_LANES=1
export SDC_FILE = $(PROJECT_DIR)/constraints/euporie_swa_l1.sdc

# Outline
# The core is 344.790 x 229.770 um (6385 sites by 851 rows), a 1.5:1 rectangle at 62.6% starting utilization.
# The die is 57 reservation bands wide, so that exactly one third of its M7 tracks is reserved.
export DIE_AREA = 0 0 350.208 235.170
export CORE_AREA = 2.7 2.7 347.490 232.470
# One band period more or less moves the starting utilization by about 2.2 points, so the outline nearest 62% lies
# within 1.1 points of it, and the floorplan check holds that from both sides
export START_UTILIZATION = 60.9 63.1

# Pins, at the places of the derivative's own table
export PIN_PLACES = $(FLOW_DIR)/l1/pin_places.tsv

# Spare grid, with a row on the corridor's centre line
export SPARE_ORIGIN_Y = 117.585

# Clock tree. The mean insertion delay is free, since the new SoC balances its clock to it, so no root delay is
# added and the whole tree above the leaves is SLVT. Each memory's clock gate starts its chain, in place of the tap
# buffer, so that gated memories keep the lead of an ungated chain.
export CLOCK_MEAN_TARGETS =
export CLOCK_LVT_ROOT_LEVELS = clk 0 ctl_clk 0
export MEMORY_CLOCK_GATE_AT_TAP = 1
# A buffer beside each such gate drives the chain, since a gate at the start of a long chain gave the tree's worst
# edges: 68.3 ps of the 70 ps limit in the first pass, and 80.8 ps at ICGx4 after the loader's change moved the chains
export MEMORY_CLOCK_GATE_BUFFER = 1
# Each chain's start is chosen by timing: the chain is built from each of the six levels above the nearest leaf in
# turn, and the start with the least total negative hold slack at the memory's inputs at the fast corner is kept.
# A lead predicted against the nearest leaf missed the derate on both branches below the point where the memory's
# clock and its registers' part, and the north output bank, whose nearest leaf is 199 um away, kept almost none.
export MEMORY_CLOCK_MEASURED = 1
export MEMORY_CLOCK_MOST_LEVELS = 6
