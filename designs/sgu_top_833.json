{
  "top": "sgu_top",
  "files": [
    "rtl/common/sgu_clock_gate.sv",
    "rtl/common/sgu_ram_256x64.sv",
    "rtl/common/sgu_regfile_128x64.sv",
    "rtl/common/sgu_reset_sync.sv",
    "rtl/common/sgu_sync.sv",
    "rtl/slice/sgu_drain.sv",
    "rtl/slice/sgu_expansion.sv",
    "rtl/slice/sgu_index_buffer.sv",
    "rtl/slice/sgu_index_request.sv",
    "rtl/slice/sgu_run_merge.sv",
    "rtl/slice/sgu_slice.sv",
    "rtl/slice/sgu_status.sv",
    "rtl/slice/sgu_tracker.sv",
    "rtl/slice/sgu_value_buffer.sv",
    "rtl/slice/sgu_value_return.sv",
    "rtl/slice/sgu_work_queue.sv",
    "rtl/top/sgu_apb_regs.sv",
    "rtl/top/sgu_core_regs.sv",
    "rtl/top/sgu_dealer.sv",
    "rtl/top/sgu_desc_intake.sv",
    "rtl/top/sgu_head_fifo.sv",
    "rtl/top/sgu_lane.sv",
    "rtl/top/sgu_metal_rev.sv",
    "rtl/top/sgu_row_walker.sv",
    "rtl/top/sgu_rowptr_buffer.sv",
    "rtl/top/sgu_slice_head.sv",
    "rtl/top/sgu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgu_tb",
    "files": [
      "model/sgu_model_pkg.sv",
      "tb/sgu_tb_pkg.sv",
      "tb/sgu_tb_clock_reset.sv",
      "tb/sgu_tb_stream_driver.sv",
      "tb/sgu_tb_lane_monitor.sv",
      "tb/sgu_tb_far_end.sv",
      "tb/sgu_tb_slot_timer.sv",
      "tb/sgu_tb_apb_master.sv",
      "tb/sgu_tb_reset_monitor.sv",
      "tb/sgu_tb_watchdog.sv",
      "tb/sgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scattered",
      "+test=offset2",
      "+test=rows",
      "+test=mixed",
      "+test=backpressure",
      "+test=memory",
      "+test=errors",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "sgu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgu_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
