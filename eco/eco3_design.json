{
  "top": "rfa",
  "files": [
    "build/eco3/src/rtl/rfa_pkg.sv",
    "build/eco3/src/rtl/rfa_sync.sv",
    "build/eco3/src/rtl/rfa_reset_sync.sv",
    "build/eco3/src/rtl/rfa_clock_gate.sv",
    "build/eco3/src/rtl/rfa_clock_mux.sv",
    "build/eco3/src/rtl/rfa_sram_128x64.sv",
    "build/eco3/src/rtl/rfa_ingress.sv",
    "build/eco3/src/rtl/rfa_lane_buffers.sv",
    "build/eco3/src/rtl/rfa_aligner_search.sv",
    "build/eco3/src/rtl/rfa_aligner.sv",
    "build/eco3/src/rtl/rfa_gearbox.sv",
    "build/eco3/src/rtl/rfa_demapper.sv",
    "build/eco3/src/rtl/rfa_config_link.sv",
    "build/eco3/src/rtl/rfa_status_link.sv",
    "build/eco3/src/rtl/rfa_regs.sv",
    "build/eco3/src/rtl/rfa_clock_controller.sv",
    "build/eco3/src/rtl/rfa_clocking.sv",
    "build/eco3/src/rtl/rfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_line",
      "period_ns": 1.064,
      "target_ns": 1.064
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfa_tb",
    "files": [
      "build/eco3/src/tb/rfa_model.sv",
      "build/eco3/src/tb/rfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quad100",
      "+test=otuc",
      "+test=backpressure",
      "+test=overflow",
      "+test=line_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=sof_errors",
      "+test=offsets",
      "+test=registers",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/tb/rfa_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfa_flow.sdc"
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
