{
  "top": "rast_engine",
  "files": ["rtl/rast_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rast_engine_tb",
    "files": ["tb/rast_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=whole",
      "+test=backtoback",
      "+test=flash",
      "+test=diagonal",
      "+test=random",
      "+test=random +gaps +seed=2",
      "+test=random +stalls +seed=3",
      "+test=diagonal +gaps +stalls +seed=4",
      "+test=reset +seed=5",
      "+test=sweep +seed=6",
      "+test=sweep +seed=7 +gaps +stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rast_engine/settings.tcl", "sdc": ["constraints/rast_engine.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
