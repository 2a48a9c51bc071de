{
  "top": "isp_cac",
  "files": [
    "build/start/src/rtl/cac_pkg.sv",
    "build/start/src/rtl/cells/cac_sram_256x64.sv",
    "build/start/src/rtl/cells/cac_clock_gate.sv",
    "build/start/src/rtl/cells/cac_clock_mux.sv",
    "build/start/src/rtl/cells/cac_sync.sv",
    "build/start/src/rtl/cac_clocks.sv",
    "build/start/src/rtl/cac_resets.sv",
    "build/start/src/rtl/cac_axil_regs.sv",
    "build/start/src/rtl/cac_pass_through.sv",
    "build/start/src/rtl/cac_stream_in.sv",
    "build/start/src/rtl/cac_line_buffer.sv",
    "build/start/src/rtl/cac_frame_ctrl.sv",
    "build/start/src/rtl/cac_window.sv",
    "build/start/src/rtl/cac_displace.sv",
    "build/start/src/rtl/cac_gather.sv",
    "build/start/src/rtl/cac_interp.sv",
    "build/start/src/rtl/cac_stream_out.sv",
    "build/start/src/rtl/isp_cac.sv",
    "views/isp_pll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ptn_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isp_cac_tb",
    "files": [
      "build/start/src/tb/isp_cac_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/start/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=sizes",
      "+test=errors",
      "+test=axil",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=joint_reset",
      "+test=meetings",
      "+test=identity",
      "+test=commit",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cac_model.py",
  "macros": [
    "fakeram_256x64",
    "isp_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/start/src/constraints/isp_cac_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Malvar, He and Cutler, High-Quality Linear Interpolation for Demosaicing of Bayer-Patterned Color Images, section 3"
    ]
  }
}
