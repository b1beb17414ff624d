{
  "top": "crummock_cc",
  "files": [
    "rtl/crummock_cc.sv",
    "rtl/crummock_cc_banks.sv",
    "rtl/crummock_cc_clock_gate.sv",
    "rtl/crummock_cc_core.sv",
    "rtl/crummock_cc_ctrl.sv",
    "rtl/crummock_cc_fill.sv",
    "rtl/crummock_cc_miss_table.sv",
    "rtl/crummock_cc_pick.sv",
    "rtl/crummock_cc_rd_queue.sv",
    "rtl/crummock_cc_regs.sv",
    "rtl/crummock_cc_reset_sync.sv",
    "rtl/crummock_cc_return.sv",
    "rtl/crummock_cc_rf_128x64.sv",
    "rtl/crummock_cc_rf_64x64.sv",
    "rtl/crummock_cc_sram_256x64.sv",
    "rtl/crummock_cc_sweep.sv",
    "rtl/crummock_cc_sync.sv",
    "rtl/crummock_cc_tag_pipe.sv",
    "rtl/crummock_cc_wr_queue.sv",
    "rtl/crummock_cc_wr_slice.sv",
    "rtl/crummock_cc_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crummock_cc_tb",
    "files": [
      "model/crummock_cc_model.sv",
      "tb/crummock_cc_shader_engine.sv",
      "tb/crummock_cc_l2_slice.sv",
      "tb/crummock_cc_ahb_manager.sv",
      "tb/crummock_cc_watchdog.sv",
      "tb/crummock_cc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=order",
      "+test=flush",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +rounds=2",
      "+test=review",
      "+test=review2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crummock_cc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/crummock_cc.func.sdc"
    ]
  },
  "goal": {
    "figure": "miss_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
