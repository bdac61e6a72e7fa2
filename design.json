{
  "top": "euporie_swa",
  "files": [
    "rtl/swa_sync.sv",
    "rtl/swa_reset_sync.sv",
    "rtl/swa_clock_gate.sv",
    "rtl/swa_sram_256x256.sv",
    "rtl/swa_sram_256x32.sv",
    "rtl/swa_sram_64x256.sv",
    "rtl/swa_sram_256x128.sv",
    "rtl/swa_csr.sv",
    "rtl/swa_loader.sv",
    "rtl/swa_sorter.sv",
    "rtl/swa_gather.sv",
    "rtl/swa_lane.sv",
    "rtl/swa_normalizer.sv",
    "rtl/swa_outbuf.sv",
    "rtl/swa_sequencer.sv",
    "rtl/euporie_swa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6666, "target_ns": 0.6666},
    {"port": "ctl_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "euporie_swa_tb",
    "files": ["model/swa_model_pkg.sv", "tb/euporie_swa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regions +seed=2",
      "+test=keys +seed=3",
      "+test=stalls +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=csr_reset +seed=7",
      "+test=min_resets +seed=8",
      "+test=long_stall +seed=9",
      "+test=held_valid +seed=10",
      "+test=config_late +seed=11",
      "+test=bubble_source +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swa_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/euporie_swa_1g5.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
