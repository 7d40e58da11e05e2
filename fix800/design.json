{
  "top": "vmu",
  "files": [
    "build/fix800/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmu_tb",
    "files": [
      "build/fix800/src/model/vmu_model_pkg.sv",
      "build/fix800/src/tb/vmu_memory_pkg.sv",
      "build/fix800/src/tb/vmu_tb_pkg.sv",
      "build/fix800/src/tb/vmu_ring_master.sv",
      "build/fix800/src/tb/vmu_tap_driver.sv",
      "build/fix800/src/tb/vmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=ecc",
      "+test=backpressure",
      "+test=ring",
      "+test=head_latency",
      "+test=stores",
      "+test=resets",
      "+test=tap",
      "+test=busy",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "build/fix800/src/doc/specification.rst",
  "model": "build/fix800/src/model/vmu_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fix800/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_elems_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
