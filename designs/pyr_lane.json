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
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pyramid.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/pyr_lane/settings.tcl", "sdc": ["constraints/pyr_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
