{
  "top": "l1d_slice",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_256x128.sv",
    "rtl/l1d_sram_256x64.sv",
    "rtl/l1d_sram_32x46.sv",
    "rtl/l1d_regfile_64x64.sv",
    "rtl/l1d_slice_tag_buffer.sv",
    "rtl/l1d_slice_merge_buffer.sv",
    "rtl/l1d_slice_miss_queue.sv",
    "rtl/l1d_slice_pending_table.sv",
    "rtl/l1d_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d_release_log.sv",
      "rtl/l1d_release_miss_table.sv",
      "rtl/l1d_release_writeback.sv",
      "rtl/l1d_release_walk.sv",
      "rtl/l1d_release.sv",
      "rtl/l1d_top_input_queue.sv",
      "rtl/l1d_top_arbiter.sv",
      "rtl/l1d_top_config.sv",
      "rtl/l1d_top_return.sv",
      "rtl/l1d_top_event.sv",
      "rtl/l1d_top.sv",
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_tb_random.sv",
      "tb/l1d_tb_request.sv",
      "tb/l1d_ref_write.sv",
      "tb/l1d_ref_row.sv",
      "tb/l1d_ref_model.sv",
      "tb/l1d_tb_l2.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=hits",
      "+test=stores",
      "+test=misses",
      "+test=release",
      "+test=config",
      "+test=l2hold",
      "+test=reset",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=19 +narrow",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_slice/setup.tcl",
    "sdc": [
      "constraints/l1d_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
