{
  "top": "tnr_top",
  "files": [
    "rtl/pkg/tnr_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "model/tnr_model_pkg.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=crossing",
      "+test=boundary",
      "+test=alignment",
      "+test=zero",
      "+test=resets",
      "+test=errors",
      "+test=frames",
      "+test=pan",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tnr_ref"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tnr_top/config.mk",
    "sdc": [
      "constraints/tnr_top_func_137.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
