{
  "top": "wde_lane",
  "files": [
    "rtl/common/wde_bank_ram.sv",
    "rtl/common/wde_clock_gate.sv",
    "rtl/common/wde_fifo_ram.sv",
    "rtl/common/wde_sync.sv",
    "rtl/lane/wde_lane.sv",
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
    "rtl/lane/wde_lane_symbol.sv"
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
      "tb/wde_tb_pkg.sv",
      "tb/wde_case_pkg.sv",
      "tb/wde_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_stream",
      "tests/cases/lane_escape",
      "tests/cases/lane_error",
      "tests/cases/lane_overstate",
      "tests/cases/lane_unread",
      "tests/cases/lane_overstate_one",
      "tests/cases/lane_overstate_two",
      "tests/cases/lane_overstate_max",
      "tests/cases/lane_boundary",
      "tests/cases/lane_bound",
      "tests/cases/lane_port_load"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=stream",
      "+test=stall +seed=1",
      "+test=escape",
      "+test=flush",
      "+test=code_error",
      "+test=overstate",
      "+test=unread",
      "+test=overstate_words",
      "+test=overstate_late",
      "+test=boundary",
      "+test=bound",
      "+test=dry"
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
