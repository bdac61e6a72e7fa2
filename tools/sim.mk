# Simulators

# Four-state simulation for the reset check
export FOUR_STATE_SIM = poppy sim
export STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
