include = "signoff/pyr_top.limits.toml"
design = "designs/pyr_top.json"
patience = 6

[files]
synth = "build/pyr_top/1_synth.v"
odb = "build/pyr_top/8_final.odb"
gds = "build/pyr_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pyr_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "pyr_lane"
lef = "build/pyr_lane/views/pyr_lane.lef"
gds = "build/pyr_lane/8_final.gds"
lib = { slow = "build/pyr_lane/views/pyr_lane_slow.lib", fast = "build/pyr_lane/views/pyr_lane_fast.lib", typical = "build/pyr_lane/views/pyr_lane_typical.lib" }
report = "build/signoff/pyr_lane/report.json"

[[macro]]
name = "pyr_gather"
lef = "build/pyr_gather/views/pyr_gather.lef"
gds = "build/pyr_gather/8_final.gds"
lib = { slow = "build/pyr_gather/views/pyr_gather_slow.lib", fast = "build/pyr_gather/views/pyr_gather_fast.lib", typical = "build/pyr_gather/views/pyr_gather_typical.lib" }
report = "build/signoff/pyr_gather/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement by the project's own script"
