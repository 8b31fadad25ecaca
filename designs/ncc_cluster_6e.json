{
  "top": "ncc_cluster",
  "files": [
    "build/6e/src/rtl/common/*.v",
    "build/6e/src/rtl/mem/*.v",
    "build/6e/src/rtl/core/*.v",
    "build/6e/src/rtl/spine/*.v",
    "build/6e/src/rtl/ncc_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncc_cluster_tb",
    "files": [
      "build/6e/src/tb/model/ncc_core_model.sv",
      "build/6e/src/tb/model/ncc_cluster_model.sv",
      "build/6e/src/tb/ncc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=unicast",
      "+test=multicast",
      "+test=saturate,sat_flags",
      "+test=read_walk",
      "+test=mirror",
      "+test=ring_reset",
      "+test=tick,m1_core_tick,m2_early_tick",
      "+test=reset",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=every_core"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/6e/src/tb/model/ncc_cluster_model.sv",
  "macros": [
    "ncc_core",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/ncc_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "accumulates_per_engine_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
