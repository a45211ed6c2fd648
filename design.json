{
  "top": "bex_top",
  "files": ["rtl/bex_pkg.sv", "rtl/bex_[!p]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 0.667, "target_ns": 0.667},
    {"port": "clk_fabric", "period_ns": 1.25,  "target_ns": 1.25},
    {"port": "tck",        "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false},
    {"port": "trst_n",       "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bex_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=orient +macro_fault=one +seed=53", "+test=crossing", "+test=swaths", "+test=longref", "+test=overflow", "+test=backpressure", "+test=resets", "+test=ahb +macro_fault=all", "+test=tap_bist", "+test=fence"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bex_model.py",
  "macros": ["bex_lane", "fakeram7_256x256", "fakeram_256x128",
             "fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/bex_top.sdc"]},
  "goal": {"figure": "bench_cycles_per_trapezoid", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
