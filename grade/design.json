{
  "top": "vmu",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco/src/model/vmu_model_pkg.sv",
      "build/eco/src/tb/vmu_memory_pkg.sv",
      "build/eco/src/tb/vmu_tb_pkg.sv",
      "build/eco/src/tb/vmu_ring_master.sv",
      "build/eco/src/tb/vmu_tap_driver.sv",
      "build/eco/src/tb/vmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=hazards +period_ns=1.111",
      "+test=ecc +period_ns=1.111",
      "+test=backpressure +period_ns=1.111",
      "+test=ring +period_ns=1.111",
      "+test=head_latency +period_ns=1.111",
      "+test=stores +period_ns=1.111",
      "+test=resets +period_ns=1.111",
      "+test=tap +period_ns=1.111",
      "+test=busy +period_ns=1.111",
      "+test=random +seed=1 +period_ns=1.111",
      "+test=random +seed=2 +period_ns=1.111"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/vmu_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "constraints/grade900/flow.sdc"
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
