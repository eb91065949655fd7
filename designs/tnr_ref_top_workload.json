{
  "top": "tnr_ref",
  "files": [
    "rtl/pkg/tnr_pkg.sv",
    "rtl/tnr_ref.sv",
    "rtl/ref_*.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tnr_tb",
    "files": [
      "rtl/apb_*.sv",
      "rtl/bit_sync.sv",
      "rtl/fetch_*.sv",
      "rtl/filter_*.sv",
      "rtl/reset_delay.sv",
      "rtl/top_*.sv",
      "rtl/tnr_top.sv",
      "model/tnr_model_pkg.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ref0",
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tnr_ref/config.mk",
    "sdc": [
      "constraints/tnr_ref_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
