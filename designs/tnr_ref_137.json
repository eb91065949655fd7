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
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tnr_ref_tb",
    "files": [
      "model/tnr_model_pkg.sv",
      "tb/tnr_ref_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=7",
      "+test=blocks +seed=1",
      "+test=stalls +seed=2",
      "+test=rows +seed=3",
      "+test=resets +seed=4",
      "+test=resets +seed=5",
      "+test=rows +seed=6"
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
      "constraints/tnr_ref_func_137.sdc"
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
