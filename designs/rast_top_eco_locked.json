{
  "top": "rast_top",
  "files": ["build/rast_top_eco/rtl/rast_pkg.sv", "build/rast_top_eco/rtl/lib/*.sv", "build/rast_top_eco/rtl/engine/*.sv",
            "build/rast_top_eco/rtl/top/*.sv", "build/rast_top_eco/rtl/rast_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "ahb_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rast_top_tb",
    "files": ["tb/rast_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=small",
      "+test=workload",
      "+test=heavy_last",
      "+test=store_overflow",
      "+test=bin_overflow",
      "+test=full256",
      "+test=flash +releases",
      "+test=clipped",
      "+test=framing",
      "+test=core_reset +seed=2",
      "+test=ahb_reset +seed=3",
      "+test=small +stalls +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "rast_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rast_top/settings.tcl", "sdc": ["constraints/rast_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
