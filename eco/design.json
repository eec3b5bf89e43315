{
  "top": "wde_top",
  "files": [
    "build/eco/src/rtl/common/wde_bank_ram.sv",
    "build/eco/src/rtl/common/wde_clock_gate.sv",
    "build/eco/src/rtl/common/wde_fifo_ram.sv",
    "build/eco/src/rtl/common/wde_sync.sv",
    "build/eco/src/rtl/lane/wde_lane.sv",
    "build/eco/src/rtl/lane/wde_lane_code_bank.sv",
    "build/eco/src/rtl/lane/wde_lane_codebook.sv",
    "build/eco/src/rtl/lane/wde_lane_control.sv",
    "build/eco/src/rtl/lane/wde_lane_fifo.sv",
    "build/eco/src/rtl/lane/wde_lane_merge.sv",
    "build/eco/src/rtl/lane/wde_lane_plane.sv",
    "build/eco/src/rtl/lane/wde_lane_prefix.sv",
    "build/eco/src/rtl/lane/wde_lane_queue.sv",
    "build/eco/src/rtl/lane/wde_lane_request.sv",
    "build/eco/src/rtl/lane/wde_lane_stream.sv",
    "build/eco/src/rtl/lane/wde_lane_symbol.sv",
    "build/eco/src/rtl/stage/wde_stage.sv",
    "build/eco/src/rtl/stage/wde_stage_bank.sv",
    "build/eco/src/rtl/stage/wde_stage_control.sv",
    "build/eco/src/rtl/stage/wde_stage_output.sv",
    "build/eco/src/rtl/stage/wde_stage_port.sv",
    "build/eco/src/rtl/stage/wde_stage_tags.sv",
    "build/eco/src/rtl/top/wde_abort_ctrl.sv",
    "build/eco/src/rtl/top/wde_ahb_regs.sv",
    "build/eco/src/rtl/top/wde_burst_fifo.sv",
    "build/eco/src/rtl/top/wde_command_cross.sv",
    "build/eco/src/rtl/top/wde_dispatcher.sv",
    "build/eco/src/rtl/top/wde_event_cross.sv",
    "build/eco/src/rtl/top/wde_header_check.sv",
    "build/eco/src/rtl/top/wde_prefetch_queue.sv",
    "build/eco/src/rtl/top/wde_queue_order.sv",
    "build/eco/src/rtl/top/wde_read_credits.sv",
    "build/eco/src/rtl/top/wde_read_engine.sv",
    "build/eco/src/rtl/top/wde_reset_ctrl.sv",
    "build/eco/src/rtl/top/wde_router_skid.sv",
    "build/eco/src/rtl/top/wde_top.sv"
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
    "top": "wde_top_tb",
    "files": [
      "build/eco/src/tb/wde_tb_pkg.sv",
      "build/eco/src/tb/wde_case_pkg.sv",
      "build/eco/src/tb/wde_noc_model.sv",
      "build/eco/src/tb/wde_ahb_master.sv",
      "build/eco/src/tb/wde_router_driver.sv",
      "build/eco/src/tb/wde_me_sink.sv",
      "build/eco/src/tb/wde_top_env.sv",
      "build/eco/src/tb/wde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/padding",
      "tests/cases/queue",
      "tests/cases/errors",
      "tests/cases/order",
      "tests/cases/bad_header",
      "tests/cases/overstate"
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
    "wde_lane",
    "wde_stage",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/wde_top.sdc"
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
