{
  "top": "pongola_kvc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "kvc_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 20, "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/kvc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
