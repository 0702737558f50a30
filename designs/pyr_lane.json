{
  "top": "pyr_lane",
  "files": ["rtl/common/pyr_clock_gate.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "pyr_tb",
    "files": ["rtl/common/pyr_sync.sv", "rtl/common/pyr_cdc_handshake.sv", "rtl/gather/*.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": ["+test=workload", "+test=contention", "+test=seams", "+test=tiles", "+test=stalls", "+test=bist", "+test=bist_fault +macro_fault=bank1.u_macro", "+test=bist_fault +macro_fault=[0].u_lane.u_lb1.u_macro", "+test=bist_fault +macro_fault=[0].u_lane.u_l0_bank3.u_macro", "+test=resets +seed=1", "+test=resets +seed=2", "+test=reset_sweep"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pyramid.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/pyr_lane/settings.tcl", "sdc": ["constraints/pyr_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
