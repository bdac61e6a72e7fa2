# Euporie-SWA build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build/flow
RTL_FILES ?= $(VERILOG_FILES)
SIGNOFF_CONFIG = signoff/euporie_swa.toml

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
FLOORPLAN_DEF = $(BUILD)/floorplan.def
PLACED_DEF = $(BUILD)/placed.def
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: all synth outline place report-place check-floorplan early ci clean check-tools FORCE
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
	$(call stamp,$(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILE) $(PROJECT_DIR)/tools/tools.mk,$(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW))

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(@D)
	SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL='$(RTL_FILES)' \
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
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) $(wildcard $(PROJECT_DIR)/flow/*) $(PROJECT_DIR)/tools/tools.mk,$(FLOW_DONT_USE) $(THREADS))

$(PLACED_DEF): $(BUILD)/place.stamp
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan do-place
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF) $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

place: $(PLACED_DEF)

# Timing after placement
report-place: $(PLACED_DEF)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TIMING_REPORT=$(abspath $(BUILD))/place_timing.rpt
	python3 $(PROJECT_DIR)/scripts/path_summary.py $(BUILD)/place_timing.rpt 20 | tee $(BUILD)/place_paths.txt

# Floorplan targets
check-floorplan: $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) LEF_FILES='$(SYNTH_LEFS)' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# Continuous integration
ci: check-tools
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place report-place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
