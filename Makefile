# Euporie-SWA build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Product: the two-lane block of release 2.0 (1g5), or the one-lane derivative (l1), each with its own settings,
# build folder and sign-off configurations
PRODUCT ?= 1g5
ifeq ($(PRODUCT),1g5)
FLOW_CONFIG = $(PROJECT_DIR)/flow/config.mk
PRODUCT_BUILD = build
PRODUCT_DESIGN = design.json
else ifeq ($(PRODUCT),l1)
FLOW_CONFIG = $(PROJECT_DIR)/flow/l1/config.mk
PRODUCT_BUILD = build/l1
PRODUCT_DESIGN = design_l1.json
else
$(error PRODUCT must be 1g5 or l1, not $(PRODUCT))
endif
include $(FLOW_CONFIG)
include $(PROJECT_DIR)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Every flow run takes eight threads
THREADS = 8

# The recovery and the checks time the product's own constraints
export ECO_SDC = $(SDC_FILE)
export GRADE_SDC = $(SDC_FILE)
export HOLD_SDC = $(SDC_FILE)
export M7_FILL_SDC = $(SDC_FILE)
BUILD ?= $(PRODUCT_BUILD)/flow
RTL_FILES ?= $(VERILOG_FILES)
SIGNOFF_CONFIG = signoff/euporie_swa_$(PRODUCT).toml

# Synthesis settings
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(ADDITIONAL_LIBS)
SYNTH_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(ASAP7_USE_VT),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) $(ADDITIONAL_LEFS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L

# Layout cells. Scan flops are allowed here, because every flop becomes one after the floorplan
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

SYNTH_NETLIST = $(BUILD)/synth/synth.v
FLOW_RESULTS = $(BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
FLOW_REPORTS = $(BUILD)/reports/asap7/$(DESIGN_NICKNAME)/base
FLOORPLAN_DEF = $(BUILD)/floorplan.def
PLACED_DEF = $(BUILD)/placed.def
SCAN_CHAINS = $(BUILD)/scan_chains.txt
ROUTE_SUMMARY = $(BUILD)/route_summary.txt

# The layout runs in the SDC's layout mode, and its hooks read the SDC again under a name of their own
FLOW_SDC_MODE = layout
FLOW = SDC_MODE=$(FLOW_SDC_MODE) PROJECT_SDC=$(SDC_FILE) SCAN_CHAIN_FILE=$(abspath $(SCAN_CHAINS)) ROUTE_SUMMARY=$(abspath $(ROUTE_SUMMARY)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Inputs of each stage, apart from the stage before
FLOW_COMMON = $(SDC_FILE) $(PROJECT_DIR)/tools/tools.mk $(FLOW_CONFIG)
PLACE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk m7_bands.tcl m7_reservation.tcl pdn.tcl pins.tcl \
	scan_swap.tcl tapcell.tcl global_place_finish.tcl scan_stitch.tcl port_buffers.tcl spare_cells.tcl scan_chains.tcl) \
	$(MACRO_PLACEMENT_TCL) $(PIN_PLACES)
CTS_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,cts.mk cts_prepare.tcl cts_finish.tcl scan_reorder.tcl scan_chains.tcl)
GLOBAL_ROUTE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,global_route.mk global_route_prepare.tcl global_route_finish.tcl)
DETAIL_ROUTE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,detail_route.mk detail_route_finish.tcl route_summary.tcl) $(PROJECT_DIR)/tools/routed_repair.tcl
FINISH_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,finish.mk final_report.tcl scan_chains.tcl)

PHONY_EXTRA = ci-layout check-release-20 check-release-20-fault check-floorplan-fault
.PHONY: $(PHONY_EXTRA) all synth outline place cts global-route route gds report-place check-floorplan check-layout early ci signoff clean check-tools FORCE \
	check-four-state check-four-state-fault check-scan-shift check-scan-shift-fault check-vt-mix check-vt-mix-fault check-clocks \
	equivalence check-equivalence-fault picture check-m7-fill check-m7-fill-fault handoff check-handoff check-handoff-fault check-handoff-arcs-fault handoff-nominal port-margins eco signoff-eco signoff-compat port-margins-compat check-lef check-lef-fault path-groups path-groups-fault pin-places check-pin-places check-pin-places-fault constraints check-constraints check-constraints-fault \
	check-clocks-fault check-clocks-insertion-fault check-scan-shift-clock-fault check-vt-mix-eco equivalence-eco check-scan-shift-eco check-clocks-eco check-m7-fill-eco \
	hold-buffers hold-buffers-fault check-hold-margins check-hold-margins-fault check-spares check-spares-fault check-spares-eco \
	check-eco-hold-fault check-eco-agreement-fault spare-leakage handoff-trace handoff-trace-fault
.DEFAULT_GOAL := all
all: place

# Rewrite a stamp only when its inputs' content changes, so that a stage is redone on content, not dates
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILE) $(PROJECT_DIR)/tools/tools.mk,$(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_DEFINES))

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(@D)
	SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL='$(RTL_FILES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' \
	SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_HELPER=/opt/signoff/sdc.tcl \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(@D)/synth.log

synth: $(SYNTH_NETLIST)

# Outline from the synthesized cell area
outline: $(SYNTH_NETLIST)
	python3 $(PROJECT_DIR)/scripts/outline.py $(BUILD)/synth/cells.rpt

# Floorplan and placement
$(BUILD)/place.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) $(PLACE_INPUTS),$(FLOW_DONT_USE) $(FLOW_SDC_MODE) $(THREADS))

$(PLACED_DEF): $(BUILD)/place.stamp
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan do-place
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF) $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

place: $(PLACED_DEF)

# Clock tree, with timing repaired against the built tree
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	$(call stamp,$(BUILD)/place.stamp $(FLOW_COMMON) $(CTS_INPUTS),$(THREADS))

$(CTS_ODB): $(BUILD)/cts.stamp $(PLACED_DEF)
	$(FLOW) do-cts

cts: $(CTS_ODB)

# Global route, with timing repaired against its wires
GLOBAL_ROUTE_ODB = $(FLOW_RESULTS)/5_1_grt.odb
$(BUILD)/global_route.stamp: $(BUILD)/cts.stamp FORCE
	$(call stamp,$(BUILD)/cts.stamp $(FLOW_COMMON) $(GLOBAL_ROUTE_INPUTS),$(THREADS))

$(GLOBAL_ROUTE_ODB): $(BUILD)/global_route.stamp $(CTS_ODB)
	$(FLOW) do-5_1_grt

global-route: $(GLOBAL_ROUTE_ODB)

# Detailed route, antenna repair and fill cells
ROUTE_ODB = $(FLOW_RESULTS)/5_route.odb
ROUTED_DEF = $(BUILD)/routed.def
$(BUILD)/detail_route.stamp: $(BUILD)/global_route.stamp FORCE
	$(call stamp,$(BUILD)/global_route.stamp $(FLOW_COMMON) $(DETAIL_ROUTE_INPUTS),$(THREADS))

$(ROUTE_ODB): $(BUILD)/detail_route.stamp $(GLOBAL_ROUTE_ODB)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed DEF keeps the M7 reservation's obstructions, which the final DEF leaves out
$(ROUTED_DEF): $(ROUTE_ODB)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Final database and netlist, with extracted parasitics, and timing in each sign-off mode
FINAL_DEF = $(BUILD)/final.def
FINAL_NETLIST = $(BUILD)/final.v
TIMING_MODES = func shift
FINAL_TIMING = $(foreach mode,$(TIMING_MODES),$(BUILD)/timing_$(mode).txt)
$(BUILD)/finish.stamp: $(BUILD)/detail_route.stamp FORCE
	$(call stamp,$(BUILD)/detail_route.stamp $(FLOW_COMMON) $(FINISH_INPUTS),$(THREADS))

$(FINAL_DEF): $(BUILD)/finish.stamp $(ROUTE_ODB)
	$(FLOW) do-finish
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(FLOW_RESULTS)/6_final.def $@

$(BUILD)/timing_%.txt: $(FINAL_DEF)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_timing_$* \
		STAGE_ODB=6_final.odb STAGE_PARASITICS=$(abspath $(FLOW_RESULTS))/6_final.spef TIMING_MODE=$* \
		TIMING_SUMMARY=$(abspath $@) TIMING_REPORT=$(abspath $(BUILD))/timing_$*.rpt

# Layout picture, without the supply grid and fill
LAYOUT_IMAGE = $(BUILD)/layout.png
$(LAYOUT_IMAGE): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(SYNTH_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/layout_image.tcl

route: $(FINAL_DEF) $(ROUTED_DEF) $(FINAL_TIMING) $(LAYOUT_IMAGE)

# Small copy of the layout picture for the README, made from the routed layout
ifeq ($(PRODUCT),1g5)
README_IMAGE = doc/images/layout.png
else
README_IMAGE = doc/images/layout_$(PRODUCT).png
endif
picture: $(LAYOUT_IMAGE)
	convert $< -resize 640x $(README_IMAGE)

# Merged layout
FINAL_GDS = $(BUILD)/final.gds
$(FINAL_GDS): $(FINAL_DEF)
	$(FLOW) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

# Timing after placement
report-place: $(PLACED_DEF)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TIMING_REPORT=$(abspath $(BUILD))/place_timing.rpt
	python3 $(PROJECT_DIR)/scripts/path_summary.py $(BUILD)/place_timing.rpt 20 | tee $(BUILD)/place_paths.txt

# Worst setup path to each endpoint of a routed layout at SS, grouped by start and end register bank. PATHS_DEF,
# PATHS_SPEF and PATHS_SDC name another layout, its parasitics and a grade's constraints.
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
PATHS_SDC ?= $(SDC_FILE)
PATHS_BELOW ?= 0
PATHS_DIR = $(BUILD)/path_groups
path-groups:
	mkdir -p $(PATHS_DIR)
	PATHS_LEFS='$(SYNTH_LEFS)' PATHS_LIBS='$(call handoff_libs,SS)' PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
	PATHS_SDC=$(PATHS_SDC) PATHS_REPORT=$(PATHS_DIR)/summary.txt \
	openroad -exit -no_splash -no_init -threads $(THREADS) $(PROJECT_DIR)/scripts/path_groups.tcl 2>&1 | grep -v '^\[INFO' | tee $(PATHS_DIR)/run.log
	python3 scripts/path_groups.py $(PATHS_DIR)/summary.txt --below $(PATHS_BELOW) | tee $(PATHS_DIR)/groups.txt

# The grouping on a report with a line it cannot read, which must fail (exit 1)
path-groups-fault:
	status=0; python3 scripts/path_groups.py tests/cases/path_groups_garbled.txt || status=$$?; test $$status -eq 1

# Floorplan targets
check-floorplan: $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# Routed layout: the floorplan rules again, the M7 bands, and router violations, unrouted nets and slack against the pending list
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
check-layout: route
	CHECK_STAGE=routed CHECK_DEF=$(ROUTED_DEF) LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl
	python3 $(PROJECT_DIR)/scripts/check_m7_bands.py $(ROUTED_DEF)
	python3 $(PROJECT_DIR)/scripts/check_route.py --name $(SIGNOFF_NAME) --pending signoff/pending \
		--drc $(FLOW_REPORTS)/5_route_drc.rpt --routing $(ROUTE_SUMMARY) $(FINAL_TIMING)

# Spare cells: every island against the plan and against the placed layout, and the reach of the spare flip-flops
# from every register, by unit, from a register's centre to an island's centre as the sum of the x and y distances
SPARES_DIR = $(BUILD)/spares
SPARE_REACH = 42.5
CHECK_SPARES = python3 $(PROJECT_DIR)/scripts/check_spares.py --island '$(SPARE_ISLAND)' \
	--planned-islands $(SPARE_PLANNED_ISLANDS) --reach $(SPARE_REACH) --lefs '$(SYNTH_LEFS)'
check-spares: $(PLACED_DEF) $(ROUTED_DEF)
	mkdir -p $(SPARES_DIR)
	$(CHECK_SPARES) $(PLACED_DEF) --table $(SPARES_DIR)/placed.tsv --summary $(SPARES_DIR)/placed.txt
	$(CHECK_SPARES) $(ROUTED_DEF) --reference $(PLACED_DEF) --table $(SPARES_DIR)/routed.tsv --summary $(SPARES_DIR)/routed.txt

# The same with the island that most registers rely on removed, and with one spare resized, which must fail (exit 1)
check-spares-fault: $(PLACED_DEF)
	mkdir -p $(SPARES_DIR)_fault
	python3 tests/cases/spare_island_removed.py $(PLACED_DEF) $(SPARES_DIR)_fault/island_removed.def \
		--island '$(SPARE_ISLAND)' --reach $(SPARE_REACH) --lefs '$(SYNTH_LEFS)'
	status=0; $(CHECK_SPARES) $(SPARES_DIR)_fault/island_removed.def --table $(SPARES_DIR)_fault/island_removed.tsv \
		> $(SPARES_DIR)_fault/island_removed.log 2>&1 || status=$$?; grep '^check_spares: [a-z]*: FAIL' $(SPARES_DIR)_fault/island_removed.log; \
	test $$status -eq 1 && grep -q 'island spare_i[0-9]* is missing' $(SPARES_DIR)_fault/island_removed.log \
		&& grep -q 'have no spare flip-flop within' $(SPARES_DIR)_fault/island_removed.log
	python3 tests/cases/spare_resized.py $(PLACED_DEF) $(SPARES_DIR)_fault/resized.def
	status=0; $(CHECK_SPARES) $(SPARES_DIR)_fault/resized.def --reference $(PLACED_DEF) --table $(SPARES_DIR)_fault/resized.tsv \
		> $(SPARES_DIR)_fault/resized.log 2>&1 || status=$$?; grep '^check_spares: census' $(SPARES_DIR)_fault/resized.log; \
	test $$status -eq 1 && grep -q 'NAND2x2_ASAP7_75t_R here and NAND2x1_ASAP7_75t_R in' $(SPARES_DIR)_fault/resized.log

# Project checks of their own
include $(PROJECT_DIR)/tools/sim.mk

# Four-state reset check, and the same with the acknowledge left unreset, which must fail on that
check-four-state:
	FOUR_STATE_DIR=$(BUILD)/four_state FOUR_STATE_DEFINES='$(addprefix $(BENCH_SIM_DEFINE),$(SYNTH_DEFINES))' scripts/four_state.sh

check-four-state-fault:
	status=0; FOUR_STATE_DIR=$(BUILD)/four_state_fault scripts/four_state.sh tests/cases/four_state_unreset_ack.patch || status=$$?; \
	test $$status -ne 0 && grep -q 'RESET X FAIL' $(BUILD)/four_state_fault/sim.log

# Scan shift through every chain of the routed netlist
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
check-scan-shift: $(FINAL_DEF)
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_SHIFT_DIR)

# The same with two scan inputs swapped, which must fail on a chain (exit 1), not for want of a tool (exit 2)
check-scan-shift-fault: $(FINAL_DEF)
	python3 tests/cases/scan_shift_swap.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)_fault/final.v
	status=0; python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_DIR)_fault/final.v --chains $(SCAN_CHAINS) \
		--work $(SCAN_SHIFT_DIR)_fault || status=$$?; test $$status -eq 1

# The same with a ctl_clk flop stitched into a clk chain, which must fail on that chain (exit 1)
check-scan-shift-clock-fault: $(FINAL_DEF)
	python3 tests/cases/scan_shift_wrong_clock.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)_clock_fault/case
	status=0; python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_DIR)_clock_fault/case/final.v \
		--chains $(SCAN_SHIFT_DIR)_clock_fault/case/scan_chains.txt --work $(SCAN_SHIFT_DIR)_clock_fault || status=$$?; test $$status -eq 1

# Threshold-voltage mix of the routed block
check-vt-mix: $(FINAL_DEF)
	python3 scripts/vt_mix.py $(FINAL_DEF) --max-slvt 28

check-vt-mix-fault:
	status=0; python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.def --max-slvt 28 || status=$$?; test $$status -eq 1

# Clock insertion delay, skew, port register spread and clock slew, on the parasitics that sign-off extracted
# Release 1.3's mean insertion delays by corner (its clock report of run r17), which the SoC's clock is balanced to
# The derivative's mean is free, since its SoC balances to it, so it has no reference.
ifeq ($(PRODUCT),1g5)
CLOCK_INSERTION_REFERENCE = SS clk 292.6 SS ctl_clk 178.4 TT clk 219.8 TT ctl_clk 135.2 FF clk 179.3 FF ctl_clk 111.0
else
CLOCK_INSERTION_REFERENCE =
endif
CLOCK_INSERTION_TOLERANCE = 10
export CLOCK_INSERTION_REFERENCE CLOCK_INSERTION_TOLERANCE

check-clocks: $(FINAL_DEF)
	scripts/clock_report.sh -p build/signoff/$(SIGNOFF_NAME)/parasitics $(FINAL_DEF) $(BUILD)/clock_report.txt

# The same at SS with a reference 25 ps later than release 1.3's, which must fail on the insertion delay (exit 1)
check-clocks-insertion-fault: $(FINAL_DEF)
	mkdir -p $(BUILD)/clock_insertion_fault
	status=0; CLOCK_INSERTION_REFERENCE='SS clk 317.6 SS ctl_clk 203.4' scripts/clock_report.sh -c SS -m func \
		-p build/signoff/$(SIGNOFF_NAME)/parasitics $(FINAL_DEF) $(BUILD)/clock_insertion_fault/clock_report.txt \
		> $(BUILD)/clock_insertion_fault/run.log 2>&1 || status=$$?; grep '^FAIL' $(BUILD)/clock_insertion_fault/clock_report.txt; \
	test $$status -eq 1 && grep -q 'mean insertion delay .* from the reference' $(BUILD)/clock_insertion_fault/clock_report.txt

# The same with a weak leaf buffer in the tree, which must fail on the clock transition (exit 1), not for want of a tool (exit 2)
check-clocks-fault: $(FINAL_DEF)
	mkdir -p $(BUILD)/clock_report_fault
	python3 tests/cases/clock_slew_weak_buffer.py $(FINAL_DEF) $(BUILD)/clock_report_fault/final.def
	status=0; scripts/clock_report.sh -c SS -m func -p build/signoff/$(SIGNOFF_NAME)/parasitics $(BUILD)/clock_report_fault/final.def \
		$(BUILD)/clock_report_fault/clock_report.txt > $(BUILD)/clock_report_fault/run.log 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/clock_report_fault/clock_report.txt; \
	test $$status -eq 1 && grep -q 'have a transition above the limit' $(BUILD)/clock_report_fault/clock_report.txt

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(FINAL_DEF)
	EQUIVALENCE_DESIGN=$(PRODUCT_DESIGN) EQUIVALENCE_STAGES=$(BUILD)/synth/stages tools/equivalence.sh $(FINAL_NETLIST) $(BUILD)/equivalence

check-equivalence-fault: $(FINAL_DEF)
	EQUIVALENCE_STAGES=$(BUILD)/synth/stages tests/cases/equivalence_one_gate.sh $(FINAL_NETLIST) $(BUILD)/equivalence_fault

# Setup at SS with the M7 reservation bands filled as the SoC will fill them
M7_FILL_DIR = $(BUILD)/m7_fill
M7_FILL = openroad -exit -no_splash -no_init -threads 4 $(PROJECT_DIR)/scripts/m7_filled_timing.tcl
M7_FILL_SPEF = $(M7_FILL_DIR)/filled.spef
$(M7_FILL_SPEF): $(FINAL_DEF) $(ROUTED_DEF)
	mkdir -p $(M7_FILL_DIR)
	M7_FILL_ROUTED_DEF=$(ROUTED_DEF) M7_FILL_DEF=$(FINAL_DEF) M7_FILL_WORK=$(M7_FILL_DIR) $(M7_FILL) 2>&1 | tee $(M7_FILL_DIR)/run.log

check-m7-fill: $(M7_FILL_SPEF)

# The same with a routed DEF that lacks the M7 obstructions, which must fail on the bands (exit 1), not for want of a tool (exit 2)
check-m7-fill-fault: $(FINAL_DEF)
	mkdir -p $(M7_FILL_DIR)_fault
	status=0; M7_FILL_ROUTED_DEF=tests/cases/m7_fill_no_bands.def M7_FILL_DEF=$(FINAL_DEF) M7_FILL_WORK=$(M7_FILL_DIR)_fault \
		$(M7_FILL) > $(M7_FILL_DIR)_fault/run.log 2>&1 || status=$$?; grep '^m7_filled_timing:' $(M7_FILL_DIR)_fault/run.log; \
	test $$status -eq 1 && grep -q 'no M7 obstruction' $(M7_FILL_DIR)_fault/run.log

# Hold buffers of the routed layout by the paths they serve, with their hold slack at FF with and without them,
# timed in the layout mode without its extra margins at the memories and the inputs
HOLD_BUFFERS_DIR = $(BUILD)/hold_buffers
HOLD_BUFFERS = LAYOUT_MEMORY_HOLD_MARGIN=0 LAYOUT_PORT_HOLD_MARGIN=0 HOLD_SCAN_CHAINS=$(SCAN_CHAINS) HOLD_PARASITICS=build/signoff/$(SIGNOFF_NAME)/parasitics \
	$(OPENROAD_EXE) -exit -no_splash -no_init -threads $(THREADS) $(PROJECT_DIR)/scripts/hold_buffers.tcl
hold-buffers: $(SIGNOFF_STATUS)
	mkdir -p $(HOLD_BUFFERS_DIR)
	HOLD_DEF=$(FINAL_DEF) HOLD_TABLE=$(HOLD_BUFFERS_DIR)/hold_buffers.tsv HOLD_SUMMARY=$(HOLD_BUFFERS_DIR)/hold_buffers.txt \
		$(HOLD_BUFFERS) 2>&1 | tee $(HOLD_BUFFERS_DIR)/run.log

# The same with a hold buffer that drives nothing, which must fail on its trace (exit 1), not for want of a tool (exit 2)
hold-buffers-fault: $(SIGNOFF_STATUS)
	mkdir -p $(HOLD_BUFFERS_DIR)_fault
	python3 tests/cases/hold_buffers_dangling.py $(FINAL_DEF) $(HOLD_BUFFERS_DIR)_fault/final.def
	status=0; HOLD_DEF=$(HOLD_BUFFERS_DIR)_fault/final.def HOLD_TABLE=$(HOLD_BUFFERS_DIR)_fault/hold_buffers.tsv \
		HOLD_SUMMARY=$(HOLD_BUFFERS_DIR)_fault/hold_buffers.txt $(HOLD_BUFFERS) > $(HOLD_BUFFERS_DIR)_fault/run.log 2>&1 \
		|| status=$$?; grep '^hold_buffers:' $(HOLD_BUFFERS_DIR)_fault/run.log; \
	test $$status -eq 1 && grep -q 'cannot be traced' $(HOLD_BUFFERS_DIR)_fault/run.log

# Hold slack at FF of the routed layout under the placement and global-route estimates and the router's extraction,
# against sign-off's extraction, and whether the margin after routing covers the difference
HOLD_MARGINS_DIR = $(BUILD)/hold_margins
check-hold-margins: $(SIGNOFF_STATUS)
	mkdir -p $(HOLD_MARGINS_DIR)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_margins.tcl RUN_LOG_NAME_STEM=6_hold_margins \
		MARGIN_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb MARGIN_WINDOW=60 MARGIN_TABLE=$(abspath $(HOLD_MARGINS_DIR))/slacks.tsv \
		MARGIN_EXTRACTIONS="flow $(abspath $(FLOW_RESULTS))/6_final.spef signoff $(abspath build/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef)"
	python3 scripts/hold_margins.py $(HOLD_MARGINS_DIR)/slacks.tsv --routed-margin $(ROUTED_HOLD_MARGIN) \
		--memory-margin $(LAYOUT_MEMORY_HOLD_MARGIN) | tee $(HOLD_MARGINS_DIR)/margins.txt

# The same on a table where the router's extraction reads a register 9 ps better than sign-off, which must fail (exit 1)
check-hold-margins-fault:
	status=0; python3 scripts/hold_margins.py tests/cases/hold_margins_optimistic.tsv --routed-margin $(ROUTED_HOLD_MARGIN) \
		--memory-margin $(LAYOUT_MEMORY_HOLD_MARGIN) || status=$$?; test $$status -eq 1

# Whole sign-off of the routed layout. The run's exit status is kept, so that the recovery after it, which takes
# its extraction, goes on and make signoff fails at the end.
# SIGNOFF_OPTIONS=--record renews the figures in runs/signoff.csv.
SIGNOFF_STATUS = $(BUILD)/signoff_$(SIGNOFF_NAME).status
SIGNOFF_OPTIONS ?=
$(SIGNOFF_STATUS): $(FINAL_GDS) $(FINAL_DEF)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=$$?; echo $$status > $@

# Leakage recovery on the routed layout, timed with the parasitics that sign-off extracted from it
ECO_DIR = $(PRODUCT_BUILD)/eco
ECO_DEF = $(ECO_DIR)/final.def
ECO_NETLIST = $(ECO_DIR)/final.v
ECO_GDS = $(ECO_DIR)/final.gds
ECO_PARASITICS = build/signoff/$(SIGNOFF_NAME)/parasitics
ECO_SETUP_MARGIN ?= 2
$(ECO_DEF): $(SIGNOFF_STATUS) $(FINAL_DEF) $(FINAL_GDS) $(PROJECT_DIR)/flow/leakage_recovery.tcl $(SDC_FILE)
	mkdir -p $(ECO_DIR)
	ECO_START_DEF=$(FINAL_DEF) ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_THREADS=$(THREADS) ECO_DIR=$(ECO_DIR) \
	ECO_KLAYOUT_TECH=$(BUILD)/objects/asap7/$(DESIGN_NICKNAME)/base/klayout.lyt ECO_FLOW_RESULTS=$(FLOW_RESULTS) \
	$(OPENROAD_EXE) -exit -no_splash -no_init -threads $(THREADS) $(PROJECT_DIR)/flow/leakage_recovery.tcl 2>&1 | tee $(ECO_DIR)/leakage_recovery.log

eco: $(ECO_DEF)

# Whole sign-off of the recovered layout, with its status kept as above
ECO_SIGNOFF_CONFIG = signoff/euporie_swa_$(PRODUCT)_eco.toml
ECO_SIGNOFF_NAME = $(basename $(notdir $(ECO_SIGNOFF_CONFIG)))
ECO_SIGNOFF_STATUS = $(ECO_DIR)/signoff_$(ECO_SIGNOFF_NAME).status
$(ECO_SIGNOFF_STATUS): $(ECO_DEF)
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=$$?; echo $$status > $@

signoff-eco: $(ECO_SIGNOFF_STATUS)
	test "$$(cat $<)" = 0

# Whole sign-off of the recovered layout against the 1.35 GHz limits, with its status kept as above
COMPAT_SIGNOFF_CONFIG = signoff/euporie_swa_1g5_compat.toml
COMPAT_SIGNOFF_NAME = $(basename $(notdir $(COMPAT_SIGNOFF_CONFIG)))
COMPAT_SIGNOFF_STATUS = $(ECO_DIR)/signoff_$(COMPAT_SIGNOFF_NAME).status
$(COMPAT_SIGNOFF_STATUS): $(ECO_DEF) $(ECO_SIGNOFF_STATUS)
	status=0; signoff run $(COMPAT_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=$$?; echo $$status > $@

signoff-compat: $(COMPAT_SIGNOFF_STATUS)
	test "$$(cat $<)" = 0

# The project's checks on the recovered layout: Vt mix, equivalence, scan shift, clock tree and filled-band timing
check-vt-mix-eco: $(ECO_DEF)
	python3 scripts/vt_mix.py $(ECO_DEF) --max-slvt 28 --min-rvt 35

equivalence-eco: $(ECO_DEF)
	EQUIVALENCE_DESIGN=$(PRODUCT_DESIGN) EQUIVALENCE_STAGES=$(BUILD)/synth/stages tools/equivalence.sh $(ECO_NETLIST) $(ECO_DIR)/equivalence

check-scan-shift-eco: $(ECO_DEF)
	python3 scripts/scan_shift.py --netlist $(ECO_NETLIST) --chains $(SCAN_CHAINS) --work $(ECO_DIR)/scan_shift

check-clocks-eco: $(ECO_SIGNOFF_STATUS)
	scripts/clock_report.sh -p build/signoff/$(ECO_SIGNOFF_NAME)/parasitics $(ECO_DEF) $(ECO_DIR)/clock_report.txt

ECO_M7_FILL_DIR = $(ECO_DIR)/m7_fill
ECO_M7_FILL_SPEF = $(ECO_M7_FILL_DIR)/filled.spef
$(ECO_M7_FILL_SPEF): $(ECO_DEF) $(ROUTED_DEF)
	mkdir -p $(ECO_M7_FILL_DIR)
	M7_FILL_ROUTED_DEF=$(ROUTED_DEF) M7_FILL_DEF=$(ECO_DEF) M7_FILL_WORK=$(ECO_M7_FILL_DIR) $(M7_FILL) 2>&1 | tee $(ECO_M7_FILL_DIR)/run.log

check-m7-fill-eco: $(ECO_M7_FILL_SPEF)

# The recovery's final checks, each by itself on written files
ECO_FINAL_CHECK = ECO_START_DEF=$(FINAL_DEF) ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_THREADS=$(THREADS) \
	$(OPENROAD_EXE) -exit -no_splash -no_init -threads 1 $(PROJECT_DIR)/flow/leakage_recovery.tcl

# The hold check at FF with the launching flip-flops of the worst hold paths swapped to SLVT, which must fail on
# hold (exit 1), not for want of a tool (exit 2)
check-eco-hold-fault: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/hold_fault
	python3 $(PROJECT_DIR)/tests/cases/recovery_hold_fault.py $(ECO_DEF) $(ECO_DIR)/hold_fault/final.def \
		$(ECO_DIR)/check_final_ff_func.log $(ECO_DIR)/check_final_ff_shift.log
	status=0; ECO_VERIFY=hold ECO_VERIFY_DEF=$(ECO_DIR)/hold_fault/final.def ECO_DIR=$(ECO_DIR)/hold_fault $(ECO_FINAL_CHECK) \
		> $(ECO_DIR)/hold_fault/run.log 2>&1 || status=$$?; grep '^FAIL' $(ECO_DIR)/hold_fault/run.log; \
	test $$status -eq 1 && grep -q '^FAIL hold at FF in func mode is' $(ECO_DIR)/hold_fault/run.log

# The agreement check with one session endpoint past the worst 100 raised by 1.5 ps, which must fail (exit 1)
check-eco-agreement-fault: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/agreement_fault
	python3 $(PROJECT_DIR)/tests/cases/recovery_agreement_shift.py $(ECO_DIR)/endpoints_session.tsv $(ECO_DIR)/endpoints_final.tsv \
		$(ECO_DIR)/agreement_fault/endpoints_session.tsv --setup-margin $(ECO_SETUP_MARGIN)
	status=0; ECO_VERIFY=agreement ECO_VERIFY_SESSION=$(ECO_DIR)/agreement_fault/endpoints_session.tsv \
		ECO_VERIFY_FRESH=$(ECO_DIR)/endpoints_final.tsv ECO_DIR=$(ECO_DIR)/agreement_fault $(ECO_FINAL_CHECK) \
		> $(ECO_DIR)/agreement_fault/run.log 2>&1 || status=$$?; grep '^FAIL' $(ECO_DIR)/agreement_fault/run.log; \
	test $$status -eq 1 && grep -q "^FAIL the session's slack is off" $(ECO_DIR)/agreement_fault/run.log

# TT leakage of the spares on the recovered layout, a report for the leakage record
spare-leakage: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/spares
	FLOW_HOME=$(FLOW_HOME) SPARE_LEAKAGE_DEF=$(ECO_DEF) SPARE_LEAKAGE_SDC=$(SDC_FILE) SPARE_LEAKAGE_REPORT=$(ECO_DIR)/spares/leakage.txt \
	openroad -exit -no_splash -no_init -threads 2 $(PROJECT_DIR)/scripts/spare_leakage.tcl 2>&1 | grep -v '^\[' | tee $(ECO_DIR)/spares/leakage.log

check-spares-eco: $(ECO_DEF) $(PLACED_DEF)
	mkdir -p $(ECO_DIR)/spares
	$(CHECK_SPARES) $(ECO_DEF) --reference $(PLACED_DEF) --table $(ECO_DIR)/spares/recovered.tsv --summary $(ECO_DIR)/spares/recovered.txt

# The same against the 1.35 GHz grade's constraints, for a SoC that runs release 2.0 in release 1.3's place
PORT_MARGINS_COMPAT_DIR = $(ECO_DIR)/port_margins_compat
PORT_MARGINS_COMPAT_RUNS = SS:func:build/signoff/$(COMPAT_SIGNOFF_NAME)/parasitics/SS.spef:ss_func \
	FF:func:build/signoff/$(COMPAT_SIGNOFF_NAME)/parasitics/FF.spef:ff_func
port-margins-compat: $(ECO_DEF) $(COMPAT_SIGNOFF_STATUS)
	mkdir -p $(PORT_MARGINS_COMPAT_DIR)
	status=0; for run in $(PORT_MARGINS_COMPAT_RUNS); do IFS=: read -r corner mode spef name <<< "$$run"; \
		GRADE_SDC=$(PROJECT_DIR)/constraints/euporie_swa_1g35.sdc PORT_CORNER=$$corner PORT_MODE=$$mode PORT_DEF=$(ECO_DEF) \
		PORT_SPEF=$$spef PORT_REPORT=$(PORT_MARGINS_COMPAT_DIR)/$$name.txt \
		$(OPENROAD_EXE) -no_splash -no_init -threads 2 -exit $(PROJECT_DIR)/scripts/port_margins.tcl \
		> $(PORT_MARGINS_COMPAT_DIR)/$$name.log 2>&1 || status=1; \
		grep '^port_margins:.*FAIL' $(PORT_MARGINS_COMPAT_DIR)/$$name.log || true; cat $(PORT_MARGINS_COMPAT_DIR)/$$name.txt || status=1; done; \
	exit $$status

# Views for the top from a layout: abstract, a timing view for each corner, netlist, parasitics, constraints and
# layout. The rules are written once for a directory ($(1)), DEF ($(2)), netlist ($(3)), GDS ($(4)) and parasitics
# with the M7 bands filled ($(5)), here for the recovered layout.
HANDOFF_DIR = $(PRODUCT_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS FF
handoff_views = $(addprefix $(1)/$(DESIGN_NAME),.lef .v .sdc _1g35.sdc .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_VIEWS = $(call handoff_views,$(HANDOFF_DIR))
HANDOFF_SCRIPT = $(PROJECT_DIR)/flow/handoff.tcl
handoff_run = HANDOFF_DEF=$(1) HANDOFF_LEFS='$(SYNTH_LEFS)' HANDOFF_CELL=$(DESIGN_NAME) HANDOFF_WORK=$(2) \
	$(OPENROAD_EXE) -exit $(HANDOFF_SCRIPT)

# Cell libraries of one corner as the flow reads them, and the memories' typical view
HANDOFF_LIB_GROUPS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
handoff_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,$(HANDOFF_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) $(ADDITIONAL_LIBS)

# One session for each corner, because with both loaded the fast view gets the slow clock-to-output.
# ASAP7 has one set of RC rules for both corners, so both take the same parasitics.
define handoff_rules
$(1)/$(DESIGN_NAME).lef: $(2) $(HANDOFF_SCRIPT)
	mkdir -p $(1)/work
	HANDOFF_VIEW=lef HANDOFF_OUTPUT=$$@ $(call handoff_run,$(2),$(1)/work) 2>&1 | tee $(1)/work/lef.log

$(1)/$(DESIGN_NAME)_%.lib: $(1)/$(DESIGN_NAME)_%.spef $(2) $(SDC_FILE) $(HANDOFF_SCRIPT)
	mkdir -p $(1)/work
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$$* HANDOFF_LIBS='$$(call handoff_libs,$$*)' HANDOFF_SDC=$(SDC_FILE) \
	HANDOFF_SPEF=$$< HANDOFF_OUTPUT=$$@ $(call handoff_run,$(2),$(1)/work) 2>&1 | tee $(1)/work/liberty_$$*.log

$(1)/$(DESIGN_NAME)_%.spef: $(5)
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(DESIGN_NAME).v: $(2)
	mkdir -p $$(@D)
	cp $(3) $$@

$(1)/$(DESIGN_NAME).sdc: $(SDC_FILE)
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(DESIGN_NAME)_1g35.sdc: $(PROJECT_DIR)/constraints/euporie_swa_1g35.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(DESIGN_NAME).gds: $(2)
	mkdir -p $$(@D)
	cp $(4) $$@
endef

$(eval $(call handoff_rules,$(HANDOFF_DIR),$(ECO_DEF),$(ECO_NETLIST),$(ECO_GDS),$(ECO_M7_FILL_SPEF)))

handoff: $(HANDOFF_VIEWS)

# Views against the RTL, the M7 bands and each other, for the layout $(1) and the parasitics in directory $(2)
check_handoff = python3 $(PROJECT_DIR)/scripts/check_handoff.py --cell $(DESIGN_NAME) --rtl $(PROJECT_DIR)/rtl/$(DESIGN_NAME).sv \
	--tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef --bands $(ROUTED_DEF) --def $(1) --sdc $(SDC_FILE) \
	--layout-lefs '$(SYNTH_LEFS)' --slow-libs '$(call handoff_libs,SS)' --fast-libs '$(call handoff_libs,FF)' \
	--slow-spef $(2)/$(DESIGN_NAME)_SS.spef --fast-spef $(2)/$(DESIGN_NAME)_FF.spef
CHECK_HANDOFF = $(call check_handoff,$(ECO_DEF),$(HANDOFF_DIR))
check-handoff: handoff $(ROUTED_DEF)
	$(CHECK_HANDOFF) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --slow $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib \
		--fast $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib --work $(HANDOFF_WORK)/check

# The same with M7 blocked over the whole die and the corners swapped, which must fail on both (exit 1), not for want of a tool (exit 2)
check-handoff-fault: handoff $(ROUTED_DEF)
	mkdir -p $(HANDOFF_WORK)/fault
	sed '/^  OBS/a\    LAYER M7 ;\n      RECT $(DIE_AREA) ;' $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(HANDOFF_WORK)/fault/$(DESIGN_NAME).lef
	status=0; $(CHECK_HANDOFF) --lef $(HANDOFF_WORK)/fault/$(DESIGN_NAME).lef --slow $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib \
		--fast $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib --work $(HANDOFF_WORK)/fault > $(HANDOFF_WORK)/fault/check.log 2>&1 || status=$$?; \
	cat $(HANDOFF_WORK)/fault/check.log; \
	test $$status -eq 1 && grep -q 'enters the band' $(HANDOFF_WORK)/fault/check.log && grep -q 'is not below' $(HANDOFF_WORK)/fault/check.log

# The same with the slow view's clock-to-output arcs taken back to nominal, which must fail on the port arcs (exit 1)
check-handoff-arcs-fault: handoff $(ROUTED_DEF)
	python3 tests/cases/handoff_nominal_outputs.py $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib $(HANDOFF_WORK)/arcs_fault/$(DESIGN_NAME)_SS.lib
	status=0; $(CHECK_HANDOFF) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --slow $(HANDOFF_WORK)/arcs_fault/$(DESIGN_NAME)_SS.lib \
		--fast $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib --work $(HANDOFF_WORK)/arcs_fault > $(HANDOFF_WORK)/arcs_fault/check.log 2>&1 \
		|| status=$$?; cat $(HANDOFF_WORK)/arcs_fault/check.log; \
	test $$status -eq 1 && grep -q 'ps optimistic' $(HANDOFF_WORK)/arcs_fault/check.log

# The abstract against release 1.3's, which the SoC's floorplan holds: pins must be identical, and the obstructions of
# the power grid's top layers too. Release 1.3's abstract is a file of its release run r18.
LEF_REFERENCE = tests/fixtures/release_13_euporie_swa.lef.gz
COMPARE_LEF = python3 $(PROJECT_DIR)/scripts/compare_lef.py --cell $(DESIGN_NAME) --reference $(LEF_REFERENCE) \
	--reference-name 'release 1.3' --frozen-layers 'M8 M9'
check-lef: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	$(COMPARE_LEF) --lef $< --report $(HANDOFF_WORK)/lef_changes.txt

# The same with one shape of in_valid moved, which must fail on that pin (exit 1)
check-lef-fault: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	mkdir -p $(HANDOFF_WORK)/lef_fault
	python3 tests/cases/lef_pin_moved.py $< $(HANDOFF_WORK)/lef_fault/$(DESIGN_NAME).lef in_valid
	status=0; $(COMPARE_LEF) --lef $(HANDOFF_WORK)/lef_fault/$(DESIGN_NAME).lef --report $(HANDOFF_WORK)/lef_fault/lef_changes.txt \
		> $(HANDOFF_WORK)/lef_fault/run.log 2>&1 || status=$$?; grep '^FAIL' $(HANDOFF_WORK)/lef_fault/run.log; \
	test $$status -eq 1 && grep -q 'pin in_valid has 1 shapes removed and 1 added' $(HANDOFF_WORK)/lef_fault/run.log

# Each port arc of the views traced step by step, the writer's timing in the layout tool against the check's
HANDOFF_TRACE = python3 $(PROJECT_DIR)/scripts/handoff_trace.py --cell $(DESIGN_NAME) --def $(ECO_DEF) --sdc $(SDC_FILE) \
	--layout-lefs '$(SYNTH_LEFS)' --slow-libs '$(call handoff_libs,SS)' --fast-libs '$(call handoff_libs,FF)' \
	--slow-spef $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.spef --fast-spef $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.spef \
	--layout-tool '$(OPENROAD_EXE)'
handoff-trace: handoff $(ECO_DEF)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_TRACE) --slow $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib --fast $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib \
		--work $(HANDOFF_WORK)/trace 2>&1 | tee $(HANDOFF_WORK)/trace.log

# The same on csr_req with the slow view's hold times 1 ps above the writer's timing, which must fail (exit 1)
handoff-trace-fault: handoff $(ECO_DEF)
	python3 tests/cases/handoff_trace_shifted_hold.py $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib \
		$(HANDOFF_WORK)/trace_fault/$(DESIGN_NAME)_SS.lib csr_req 1.0
	status=0; $(HANDOFF_TRACE) --ports csr_req --slow $(HANDOFF_WORK)/trace_fault/$(DESIGN_NAME)_SS.lib \
		--fast $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib --work $(HANDOFF_WORK)/trace_fault \
		> $(HANDOFF_WORK)/trace_fault/trace.log 2>&1 || status=$$?; cat $(HANDOFF_WORK)/trace_fault/trace.log; \
	test $$status -eq 1 && grep -q 'slow hold arc of csr_req: the writer' $(HANDOFF_WORK)/trace_fault/trace.log

# The views written without the block's derate against the block itself: how far a nominal view would be optimistic
handoff-nominal: handoff $(ECO_DEF)
	python3 $(PROJECT_DIR)/scripts/handoff_nominal.py --cell $(DESIGN_NAME) --def $(ECO_DEF) --sdc $(SDC_FILE) \
		--layout-lefs '$(SYNTH_LEFS)' --slow-libs '$(call handoff_libs,SS)' --fast-libs '$(call handoff_libs,FF)' \
		--slow-spef $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.spef --fast-spef $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.spef \
		--layout-tool '$(OPENROAD_EXE)' --work $(HANDOFF_WORK)/nominal 2>&1 | tee $(HANDOFF_WORK)/nominal.log

# Worst setup and hold slack at each group of ports of the recovered layout, for the integration notes: setup at
# SS on sign-off's parasitics and with the M7 bands filled, hold at FF in both modes, one session each
PORT_MARGINS_DIR = $(ECO_DIR)/port_margins
PORT_MARGINS_RUNS = SS:func:build/signoff/$(ECO_SIGNOFF_NAME)/parasitics/SS.spef:ss_func \
	SS:func:$(ECO_M7_FILL_SPEF):ss_func_filled FF:func:build/signoff/$(ECO_SIGNOFF_NAME)/parasitics/FF.spef:ff_func \
	FF:shift:build/signoff/$(ECO_SIGNOFF_NAME)/parasitics/FF.spef:ff_shift
port-margins: $(ECO_DEF) $(ECO_SIGNOFF_STATUS) $(ECO_M7_FILL_SPEF)
	mkdir -p $(PORT_MARGINS_DIR)
	pids=(); for run in $(PORT_MARGINS_RUNS); do IFS=: read -r corner mode spef name <<< "$$run"; \
		PORT_CORNER=$$corner PORT_MODE=$$mode PORT_DEF=$(ECO_DEF) PORT_SPEF=$$spef PORT_REPORT=$(PORT_MARGINS_DIR)/$$name.txt \
		$(OPENROAD_EXE) -no_splash -no_init -threads 2 -exit $(PROJECT_DIR)/scripts/port_margins.tcl \
		> $(PORT_MARGINS_DIR)/$$name.log 2>&1 & pids+=($$!); done; \
	status=0; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for run in $(PORT_MARGINS_RUNS); do IFS=: read -r corner mode spef name <<< "$$run"; \
		grep '^port_margins:.*FAIL' $(PORT_MARGINS_DIR)/$$name.log || true; cat $(PORT_MARGINS_DIR)/$$name.txt || status=1; done; \
	exit $$status

# The SDC of each grade and the 1.35 GHz design file, written from their one source
constraints:
	python3 scripts/grades.py

# The same compared with the committed files, and a copy with the 1.5 GHz period changed, which must fail (exit 1)
check-constraints:
	python3 scripts/grades.py --check

check-constraints-fault:
	rm -rf $(BUILD)/grades_fault && mkdir -p $(BUILD)/grades_fault/constraints
	cp constraints/euporie_swa_1g35.sdc constraints/euporie_swa_l1.sdc design_1g35.json design_l1.json -t $(BUILD)/grades_fault/constraints
	mv $(BUILD)/grades_fault/constraints/design_1g35.json $(BUILD)/grades_fault/constraints/design_l1.json $(BUILD)/grades_fault/
	sed 's/set core_period 666.6/set core_period 640.0/' constraints/euporie_swa_1g5.sdc > $(BUILD)/grades_fault/constraints/euporie_swa_1g5.sdc
	status=0; python3 scripts/grades.py --check --out-dir $(BUILD)/grades_fault > $(BUILD)/grades_fault/check.log 2>&1 || status=$$?; \
	grep '^grades:' $(BUILD)/grades_fault/check.log; test $$status -eq 1 && grep -q 'euporie_swa_1g5.sdc differs' $(BUILD)/grades_fault/check.log

# Pin places of release 1.3, which the floorplan fixes, written from its abstract; the check compares the committed
# table with the abstract, and its fault case a table with one pin moved, which must fail (exit 1)
pin-places:
	python3 scripts/pin_places.py

check-pin-places:
	python3 scripts/pin_places.py --check
	python3 scripts/pin_places_l1.py --check

check-pin-places-fault:
	mkdir -p $(BUILD)/pin_places_fault
	sed 's/^clk\tM5\t180.4920/clk\tM5\t182.2200/' flow/pin_places.tsv > $(BUILD)/pin_places_fault/pin_places.tsv
	status=0; python3 scripts/pin_places.py --check --out $(BUILD)/pin_places_fault/pin_places.tsv || status=$$?; test $$status -eq 1
	sed 's/^in_valid\tM4\t0.0420\t\([0-9.]*\)/in_valid\tM4\t0.0420\t88.7160/' flow/l1/pin_places.tsv > $(BUILD)/pin_places_fault/pin_places_l1.tsv
	status=0; python3 scripts/pin_places_l1.py --check --out $(BUILD)/pin_places_fault/pin_places_l1.tsv || status=$$?; test $$status -eq 1

# The derivative's floorplan check on a floorplan in release 2.0's larger outline, which must fail on the starting
# utilization (exit 1)
OUTLINE_FAULT_DIR = $(BUILD)_outline_fault
check-floorplan-fault: $(SYNTH_NETLIST)
	rm -rf $(OUTLINE_FAULT_DIR) && mkdir -p $(OUTLINE_FAULT_DIR)/results/asap7/$(DESIGN_NICKNAME)/base
	cp $(SYNTH_NETLIST) $(OUTLINE_FAULT_DIR)/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v
	cp $(SDC_FILE) $(OUTLINE_FAULT_DIR)/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.sdc
	$(FLOW) WORK_HOME=$(abspath $(OUTLINE_FAULT_DIR)) DIE_AREA='0 0 356.352 239.49' CORE_AREA='2.7 2.7 353.646 236.79' \
		do-1_synth do-floorplan > $(OUTLINE_FAULT_DIR)/floorplan.log 2>&1
	ODB_FILE=$(OUTLINE_FAULT_DIR)/results/asap7/$(DESIGN_NICKNAME)/base/2_floorplan.odb DEF_FILE=$(OUTLINE_FAULT_DIR)/floorplan.def \
		$(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	status=0; CHECK_STAGE=floorplan CHECK_DEF=$(OUTLINE_FAULT_DIR)/floorplan.def LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(OUTLINE_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	grep 'starting utilization' $(OUTLINE_FAULT_DIR)/check.log; test $$status -ne 0 && grep -q 'FAIL  starting utilization' $(OUTLINE_FAULT_DIR)/check.log

# Release 2.0's routed and recovered layouts, from a clean release run of its commit at eight threads. The mended
# loader changed the two-lane netlist, so these sums hold only for a build of a commit up to 99aeba1, and no build or
# CI run makes these targets.
RELEASE_20_SUMS = runs/release_20.sha256
check-release-20: $(FINAL_DEF) $(ECO_DEF)
	sha256sum --check $(RELEASE_20_SUMS)

# The same against sums with one digit changed, which must fail (exit 1) on that layout
check-release-20-fault: $(FINAL_DEF) $(ECO_DEF)
	mkdir -p $(BUILD)/release_20_fault
	sed '1s/^3/4/' $(RELEASE_20_SUMS) > $(BUILD)/release_20_fault/release_20.sha256
	status=0; sha256sum --check $(BUILD)/release_20_fault/release_20.sha256 > $(BUILD)/release_20_fault/check.log 2>&1 || status=$$?; \
	cat $(BUILD)/release_20_fault/check.log; test $$status -eq 1 && grep -q 'build/flow/final.def: FAILED' $(BUILD)/release_20_fault/check.log

# Continuous integration: the function checks of the sources for both products, and for each product the flow
# through detailed routing, the constraints on the placed layout, the layout rules, equivalence, and the project's
# checks with their faults. The checks that do not depend on the layout run with the two-lane block only.
ifeq ($(PRODUCT),1g5)
CI_CHECKS = check-constraints check-constraints-fault check-pin-places check-pin-places-fault path-groups-fault check-floorplan check-layout equivalence check-four-state check-four-state-fault check-scan-shift \
	check-scan-shift-fault check-scan-shift-clock-fault check-vt-mix check-vt-mix-fault check-m7-fill check-m7-fill-fault \
	check-one-lane check-one-lane-fault check-hold-margins-fault check-spares check-spares-fault check-probes check-probes-fault
else
CI_CHECKS = check-floorplan check-floorplan-fault check-layout equivalence check-four-state check-scan-shift check-scan-shift-fault \
	check-vt-mix check-m7-fill check-spares check-probes
endif
ci: check-tools
	signoff run signoff/euporie_swa_1g5.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/flow/signoff_function
	signoff run signoff/euporie_swa_1g5_compat.toml -j $(THREADS) --only design,bench --out build/flow/signoff_function_compat
	signoff run signoff/euporie_swa_l1.toml -j $(THREADS) --only design,bench,coverage,mutants --out build/l1/flow/signoff_function
	$(MAKE) PRODUCT=1g5 ci-layout
	$(MAKE) PRODUCT=l1 ci-layout
	@echo "ci: both products passed"

ci-layout:
	$(MAKE) route
	$(MAKE) early
	$(MAKE) $(CI_CHECKS)
	@echo "ci: $(PRODUCT): $(words route early $(CI_CHECKS)) layout steps passed, 0 failed"

# Sign-off of a product: the layout to GDS, the whole sign-off of the routed layout, the leakage recovery on its
# extraction, the whole sign-off of the recovered layout (for the two-lane block at 1.5 GHz and then against the
# 1.35 GHz limits), and the project's own checks on both layouts. The sign-off runs are made afresh, and the target
# fails when any part fails.
ifeq ($(PRODUCT),1g5)
SIGNOFF_CHECKS = check-floorplan check-layout equivalence check-four-state check-scan-shift check-vt-mix check-clocks \
	check-clocks-fault check-clocks-insertion-fault check-m7-fill check-one-lane hold-buffers hold-buffers-fault check-hold-margins check-hold-margins-fault \
	check-spares check-spares-fault check-probes check-probes-fault
ECO_CHECKS = check-vt-mix-eco equivalence-eco check-scan-shift-eco check-clocks-eco check-m7-fill-eco check-spares-eco check-eco-hold-fault \
	check-eco-agreement-fault spare-leakage check-handoff \
	check-handoff-fault check-handoff-arcs-fault handoff-nominal handoff-trace handoff-trace-fault port-margins \
	check-lef check-lef-fault port-margins-compat
SIGNOFF_STATUSES = $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) $(COMPAT_SIGNOFF_STATUS)
SIGNOFF_LAST = $(COMPAT_SIGNOFF_STATUS)
else
SIGNOFF_CHECKS = check-floorplan check-floorplan-fault check-layout equivalence check-four-state check-scan-shift check-vt-mix check-clocks \
	check-clocks-fault check-m7-fill check-one-lane hold-buffers hold-buffers-fault check-hold-margins check-hold-margins-fault \
	check-spares check-spares-fault check-probes
ECO_CHECKS = check-vt-mix-eco equivalence-eco check-scan-shift-eco check-clocks-eco check-m7-fill-eco check-spares-eco check-eco-hold-fault \
	check-eco-agreement-fault spare-leakage port-margins
SIGNOFF_STATUSES = $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS)
SIGNOFF_LAST = $(ECO_SIGNOFF_STATUS)
endif
signoff: check-tools
	$(MAKE) gds
	rm -f $(SIGNOFF_STATUSES)
	status=0; \
	$(MAKE) -k $(SIGNOFF_LAST) $(SIGNOFF_CHECKS) $(ECO_CHECKS) || status=1; \
	for file in $(SIGNOFF_STATUSES); do \
		if [[ ! -s $$file ]]; then echo "signoff: no result in $$file"; status=1; \
		elif [[ $$(cat $$file) != 0 ]]; then echo "signoff: $$file holds exit status $$(cat $$file)"; status=1; \
		else echo "signoff: $$file passed"; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
