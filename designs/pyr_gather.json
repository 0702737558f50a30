{
  "top": "pyr_gather",
  "files": ["rtl/common/pyr_clock_gate.sv", "rtl/gather/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "pyr_tb",
    "files": ["rtl/common/pyr_sync.sv", "rtl/common/pyr_cdc_handshake.sv", "rtl/lane/*.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_gather",
    "plusargs": ["+test=workload", "+test=contention", "+test=seams", "+test=tiles", "+test=stalls", "+test=bist", "+test=bist_fault +macro_fault=bank1.u_macro", "+test=bist_fault +macro_fault=[0].u_lane.u_lb1.u_macro", "+test=bist_fault +macro_fault=[0].u_lane.u_l0_bank3.u_macro", "+test=resets +seed=1", "+test=resets +seed=2", "+test=reset_sweep"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pyramid.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pyr_gather/settings.tcl", "sdc": ["constraints/pyr_gather.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
