# Euporie-SWA flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(PROJECT_DIR)/flow

# Design, at the RTL's own lane count
export DESIGN_NAME = euporie_swa
export SYNTH_DEFINES =
export DESIGN_NICKNAME = euporie_swa
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/euporie_swa_1g5.sdc
export VERILOG_FILES = $(filter-out $(PROJECT_DIR)/rtl/macros/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MEMORIES = fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# Corners, with the memories' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The core is 350.946 x 234.090 um (6499 sites by 867 rows), a 1.5:1 rectangle at 62% utilization.
# The die is 58 reservation bands wide, so that exactly one third of its M7 tracks is reserved.
export DIE_AREA = 0 0 356.352 239.49
export CORE_AREA = 2.7 2.7 353.646 236.79
# Starting utilization that the floorplan check allows, lowest and highest, in percent
export START_UTILIZATION = 0 66

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PIN_CHANNEL = 16.2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# M7 reservation bands, counted in M7 tracks
export M7_BAND_PERIOD = 96
export M7_BAND_RESERVED = 32
export M7_BAND_GUARD = 1

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/m7_reservation.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins, fixed at the places of the table
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_PLACES = $(FLOW_DIR)/pin_places.tsv
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Scan chains, stitched after global placement, and the scan enable tree as {cell fanout} from the loads up
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
export SCAN_CORE_CHAINS = 16
export SCAN_GRID_COLUMNS = 4
export SCAN_STRIPE_WIDTH = 5.0
export SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_TREE = BUFx4f_ASAP7_75t_R 16 BUFx8_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 16 BUFx16f_ASAP7_75t_R 16

# Spare cells after global placement, as the specification's spare plan sets them ("Spare cells"): a staggered grid
# with its columns on the pin channels' centres and a row on the corridor's centre line. Each island entry is
# kind, master, count and the level its inputs are tied to.
export SPARE_PITCH_X = 42.43
export SPARE_PITCH_Y = 21.0
export SPARE_ORIGIN_X = 44.05
export SPARE_ORIGIN_Y = 119.745
export SPARE_NUDGE = 4.0
export SPARE_ISLAND_ROWS = 3
export SPARE_PLANNED_ISLANDS = 47
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export SPARE_ISLAND = ff SDFHx1_ASAP7_75t_R 2 lo  tielo TIELOx1_ASAP7_75t_R 1 -  tiehi TIEHIx1_ASAP7_75t_R 1 - \
	nand NAND2x1_ASAP7_75t_R 4 lo  nor NOR2x1_ASAP7_75t_R 4 hi  inv INVx1_ASAP7_75t_R 4 hi \
	ao AO21x1_ASAP7_75t_R 2 hi  oa OA21x2_ASAP7_75t_R 2 lo  xor XOR2x1_ASAP7_75t_R 1 hi  buf BUFx2_ASAP7_75t_R 1 lo

# Extra hold margins at the memories' inputs and at the data inputs in the layout mode, on top of each stage's own
export LAYOUT_MEMORY_HOLD_MARGIN = 6
export LAYOUT_PORT_HOLD_MARGIN = 8

# Later stages
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/global_route.mk
include $(FLOW_DIR)/detail_route.mk
include $(FLOW_DIR)/finish.mk
