{
  "top": "vmu",
  "files": [
    "build/rf64/src/rtl/vmu.sv",
    "build/rf64/src/rtl/vmu_address_buffer.sv",
    "build/rf64/src/rtl/vmu_agu.sv",
    "build/rf64/src/rtl/vmu_bank_queue.sv",
    "build/rf64/src/rtl/vmu_clock_gate.sv",
    "build/rf64/src/rtl/vmu_clock_mux.sv",
    "build/rf64/src/rtl/vmu_config.sv",
    "build/rf64/src/rtl/vmu_dispatch_queue.sv",
    "build/rf64/src/rtl/vmu_drain.sv",
    "build/rf64/src/rtl/vmu_ecc_check.sv",
    "build/rf64/src/rtl/vmu_ecc_encode.sv",
    "build/rf64/src/rtl/vmu_error_counter.sv",
    "build/rf64/src/rtl/vmu_issue.sv",
    "build/rf64/src/rtl/vmu_ldq.sv",
    "build/rf64/src/rtl/vmu_mbist.sv",
    "build/rf64/src/rtl/vmu_mem_req.sv",
    "build/rf64/src/rtl/vmu_range_check.sv",
    "build/rf64/src/rtl/vmu_range_table.sv",
    "build/rf64/src/rtl/vmu_request_path.sv",
    "build/rf64/src/rtl/vmu_reset_sync.sv",
    "build/rf64/src/rtl/vmu_resp_xbar.sv",
    "build/rf64/src/rtl/vmu_response_path.sv",
    "build/rf64/src/rtl/vmu_rf_64x64.sv",
    "build/rf64/src/rtl/vmu_ring.sv",
    "build/rf64/src/rtl/vmu_sdq.sv",
    "build/rf64/src/rtl/vmu_sync.sv",
    "build/rf64/src/rtl/vmu_tap.sv",
    "build/rf64/src/rtl/vmu_test_hold.sv",
    "build/rf64/src/rtl/vmu_write_buffer.sv"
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
      "build/rf64/src/model/vmu_model_pkg.sv",
      "build/rf64/src/tb/vmu_memory_pkg.sv",
      "build/rf64/src/tb/vmu_tb_pkg.sv",
      "build/rf64/src/tb/vmu_ring_master.sv",
      "build/rf64/src/tb/vmu_tap_driver.sv",
      "build/rf64/src/tb/vmu_tb.sv"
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
  "spec": "build/rf64/src/doc/specification.rst",
  "model": "build/rf64/src/model/vmu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "rf64/config.mk",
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
