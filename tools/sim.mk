# Simulators

# Four-state simulation for the reset check
export FOUR_STATE_SIM = poppy sim
export STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Gate-level scan shift, untimed from an unknown start
export NETLIST_SIM = $(FOUR_STATE_SIM) -nospecify
export NETLIST_SIM_LIST = -f
export NETLIST_SIM_TOP = --top

# Bench run at one lane, with a simulator build of its own
export BENCH_SIM = poppy sim --threads 4 --timescale 1ns/1ps
export BENCH_SIM_DEFINE = -D
export BENCH_SIM_TOP = --top
export BENCH_SIM_INCLUDE = -I

check-one-lane:
	ONE_LANE_DIR=$(BUILD)/one_lane scripts/bench_one_lane.sh

check-one-lane-fault:
	status=0; ONE_LANE_DIR=$(BUILD)/one_lane_fault scripts/bench_one_lane.sh tests/cases/one_lane_short_group.patch || status=$$?; \
	test $$status -ne 0 && grep -q 'BENCH FAIL' $(BUILD)/one_lane_fault/run.log

.PHONY: check-one-lane check-one-lane-fault

# Bench runs with the RTL probes
# Each run is held to one thread, and the later --threads replaces BENCH_SIM's. Without --build-threads a build
# takes a thread per core, and a run still has two threads, so two runs at once keep to four.
PROBES_SIM = $(BENCH_SIM) --threads 1 --build-threads 1
PROBES_JOBS = 2

check-probes:
	BENCH_SIM='$(PROBES_SIM)' PROBES_JOBS=$(PROBES_JOBS) PROBES_DIR=$(BUILD)/probes PROBES_DESIGN=$(PRODUCT_DESIGN) scripts/bench_probes.sh

check-probes-fault:
	status=0; BENCH_SIM='$(PROBES_SIM)' PROBES_JOBS=$(PROBES_JOBS) PROBES_DIR=$(BUILD)/probes_fault \
		scripts/bench_probes.sh --patch tests/cases/config_late_never_set.patch config_late registers || status=$$?; \
	test $$status -ne 0; \
	for test in config_late registers; do \
		grep -q 'BENCH FAIL' $(BUILD)/probes_fault/$$test/run.log; \
		grep -q 'ERROR: CONFIG_LATE is 0 inside the core, expected 1' $(BUILD)/probes_fault/$$test/run.log; \
	done

.PHONY: check-probes check-probes-fault
