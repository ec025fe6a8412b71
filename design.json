{
  "top": "alaotra_cf",
  "files": [
    "rtl/cf_pkg.sv",
    "rtl/alaotra_cf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "alaotra_cf_tb",
    "files": ["tb/alaotra_cf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
