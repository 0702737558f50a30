{
  "top": "pyr_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/gather/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pyr_tb",
    "files": ["tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=contention", "+test=seams", "+test=tiles", "+test=stalls", "+test=bist", "+test=bist_fault +macro_fault=1.u_macro", "+test=bist_fault +macro_fault=0.u_macro", "+test=bist_fault +macro_fault=[0].u_lane.u_l0_bank3.u_macro", "+test=resets +seed=1", "+test=resets +seed=2", "+test=reset_sweep"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pyramid.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_32x46", "pyr_lane", "pyr_gather"],
  "platform": "asap7",
  "flow": {"config": "flow/pyr_top/settings.tcl", "sdc": ["constraints/pyr_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
