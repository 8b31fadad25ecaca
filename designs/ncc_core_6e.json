{
  "top": "ncc_core",
  "files": ["build/6e/src/rtl/common/*.v", "build/6e/src/rtl/mem/*.v", "build/6e/src/rtl/core/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ncc_core_tb",
    "files": ["build/6e/src/tb/model/ncc_core_model.sv", "build/6e/src/tb/ncc_core_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fanin,sat_writeback",
      "+test=neuron_models",
      "+test=forwarding,sat_window",
      "+test=table_reads,sat_priority",
      "+test=mirror_credits",
      "+test=ring_resets",
      "+test=table_writes,sat_w1c",
      "+test=write_halves,sat_clamps",
      "+test=short_reset,sat_clearing",
      "+test=step_protocol",
      "+test=resets_stalls +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/6e/src/tb/model/ncc_core_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/ncc_core.sdc"]},
  "goal": {"figure": "accumulates_per_engine_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
