{
  "top": "rast_top",
  "files": [
    "build/rast_top_metal_eco/rtl/rast_pkg.sv",
    "build/rast_top_metal_eco/rtl/lib/*.sv",
    "build/rast_top_metal_eco/rtl/engine/*.sv",
    "build/rast_top_metal_eco/rtl/top/*.sv",
    "build/rast_top_metal_eco/rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ahb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "build/rast_top_metal_eco/tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rast_top_metal_eco/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=small +then=range_traffic,range_reads",
      "+test=workload",
      "+test=heavy_last +then=range_ends",
      "+test=store_overflow +then=range_257,stop_errors",
      "+test=bin_overflow +then=range_positions,stop_ahb_reset",
      "+test=full256 +then=range_mixed",
      "+test=flash +releases +then=range_edges,stop_hold,stop_clears",
      "+test=clipped +then=range_clears",
      "+test=framing +then=range_traffic,stop_edges",
      "+test=core_reset +seed=2 +then=range_core_reset,stop_core_reset",
      "+test=ahb_reset +seed=3 +then=range_ahb_reset",
      "+test=small +stalls +seed=4 +then=range_mixed,range_traffic"
    ]
  },
  "spec": "build/rast_top_metal_eco/doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rast_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rast_top/settings.tcl",
    "sdc": [
      "constraints/rast_top.func.sdc"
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