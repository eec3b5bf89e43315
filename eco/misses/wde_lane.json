{
  "top": "wde_lane",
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
    "build/eco/src/rtl/lane/wde_lane_symbol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wde_lane_tb",
    "files": [
      "build/eco/src/tb/wde_tb_pkg.sv",
      "build/eco/src/tb/wde_case_pkg.sv",
      "build/eco/src/tb/wde_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_stream",
      "tests/cases/lane_overstate",
      "tests/cases/lane_unread"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=overstate_next",
      "+test=unread"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/wde_lane.sdc"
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
