{
  "top": "lehigh_ttd",
  "files": [
    "rtl/ttd_pkg.sv",
    "rtl/ttd_clock_gate.sv",
    "rtl/ttd_sync.sv",
    "rtl/ttd_sram.sv",
    "rtl/ttd_hash.sv",
    "rtl/ttd_tier.sv",
    "rtl/ttd_resolve.sv",
    "rtl/ttd_lookup.sv",
    "rtl/ttd_reset_ctrl.sv",
    "rtl/ttd_async_fifo.sv",
    "rtl/ttd_apb.sv",
    "rtl/ttd_engine.sv",
    "rtl/ttd_control.sv",
    "rtl/lehigh_ttd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "tb_lehigh_ttd",
    "files": [
      "tb/ttd_reference.sv",
      "tb/tb_lehigh_ttd.sv",
      "tb/fakeram_256x128.v",
      "tb/fakeram_256x64.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=fill",
      "+test=moving",
      "+test=commands",
      "+test=collide",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_errors",
      "+test=sparse",
      "+test=both_resets",
      "+test=clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
