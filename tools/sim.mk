# Simulators

# Four-state simulation for the reset check
export FOUR_STATE_SIM = poppy sim
export STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Gate-level scan shift, untimed from an unknown start
export NETLIST_SIM = $(FOUR_STATE_SIM) -nospecify
export NETLIST_SIM_LIST = -f
export NETLIST_SIM_TOP = --top
