{
  "top": "wde_stage",
  "files": [
    "rtl/common/wde_bank_ram.sv",
    "rtl/common/wde_clock_gate.sv",
    "rtl/common/wde_fifo_ram.sv",
    "rtl/common/wde_sync.sv",
    "rtl/stage/wde_stage_bank.sv",
    "rtl/stage/wde_stage_control.sv",
    "rtl/stage/wde_stage_output.sv",
    "rtl/stage/wde_stage_port.sv",
    "rtl/stage/wde_stage_tags.sv",
    "rtl/stage/wde_stage.sv"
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
    "top": "wde_stage_tb",
    "files": [
      "tb/wde8/wde8_tb_pkg.sv",
      "tb/wde_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=fill",
      "+test=ready +seed=1",
      "+test=flush",
      "+test=abort"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/wde_stage.sdc"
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
