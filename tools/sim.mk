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
