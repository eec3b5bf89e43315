{
  "top": "wde8_top",
  "files": [
    "rtl/common/wde_bank_ram.sv",
    "rtl/common/wde_clock_gate.sv",
    "rtl/common/wde_fifo_ram.sv",
    "rtl/common/wde_sync.sv",
    "rtl/wde8/wde8_lane.sv",
    "rtl/lane/wde_lane_code_bank.sv",
    "rtl/lane/wde_lane_codebook.sv",
    "rtl/lane/wde_lane_control.sv",
    "rtl/lane/wde_lane_fifo.sv",
    "rtl/lane/wde_lane_merge.sv",
    "rtl/lane/wde_lane_plane.sv",
    "rtl/lane/wde_lane_prefix.sv",
    "rtl/lane/wde_lane_queue.sv",
    "rtl/lane/wde_lane_request.sv",
    "rtl/lane/wde_lane_stream.sv",
    "rtl/lane/wde_lane_symbol.sv",
    "rtl/stage/wde_stage.sv",
    "rtl/stage/wde_stage_bank.sv",
    "rtl/stage/wde_stage_control.sv",
    "rtl/stage/wde_stage_output.sv",
    "rtl/stage/wde_stage_port.sv",
    "rtl/stage/wde_stage_tags.sv",
    "rtl/top/wde_abort_ctrl.sv",
    "rtl/top/wde_ahb_regs.sv",
    "rtl/top/wde_burst_fifo.sv",
    "rtl/top/wde_command_cross.sv",
    "rtl/top/wde_dispatcher.sv",
    "rtl/top/wde_event_cross.sv",
    "rtl/top/wde_header_check.sv",
    "rtl/top/wde_prefetch_queue.sv",
    "rtl/top/wde_queue_order.sv",
    "rtl/top/wde_read_credits.sv",
    "rtl/top/wde_read_engine.sv",
    "rtl/top/wde_reset_ctrl.sv",
    "rtl/top/wde_router_skid.sv",
    "rtl/wde8/wde8_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wde8_top_tb",
    "files": [
      "tb/wde8/wde8_tb_pkg.sv",
      "tb/wde_case_pkg.sv",
      "tb/wde_noc_model.sv",
      "tb/wde_ahb_master.sv",
      "tb/wde_router_driver.sv",
      "tb/wde_me_sink.sv",
      "tb/wde_top_env.sv",
      "tb/wde8/wde8_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases8/workload",
      "tests/cases8/padding",
      "tests/cases8/queue",
      "tests/cases8/errors",
      "tests/cases8/order",
      "tests/cases8/bad_header",
      "tests/cases8/overstate",
      "tests/cases8/overstate_traffic",
      "tests/cases8/flush_unread"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=padding",
      "+test=queue",
      "+test=errors",
      "+test=bad_header",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_min +seed=2",
      "+test=registers",
      "+test=long_latency",
      "+test=order"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "wde8_lane",
    "wde_stage",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/wde8_top.sdc"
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
