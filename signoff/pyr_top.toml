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

[[allow]]
what = "unread_input"
names = ["tile_data[92]", "tile_data[93]", "tile_data[94]", "tile_data[95]"]
reason = "the beat's bits 95 to 92 are reserved and ignored by the interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_bridge.acknowledge", "u_command_bridge.request", "u_status_bridge.acknowledge", "u_status_bridge.request"]
reason = "request and acknowledge of the two four-phase handshakes between clk_core and clk_ring, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "the core reset pin is asynchronous and enters its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.u_sync.stage1"]
reason = "the ring reset pin is asynchronous and enters its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane[0].u_bist.rst_n", "u_ring_reset_sync.synchronized_n"]
reason = "each domain's synchronized reset enters a second synchronizer in the other domain, which holds that side of both handshakes in reset; synthesis merged the core's copy with a register of lane 0's BIST controller"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.hold"]
to = ["status_copy"]
reason = "the status word is held from its launch until the acknowledge returns, and status_copy loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command_bridge.hold"]
to = ["command"]
reason = "the command word is held from its launch until the acknowledge returns, and command loads it only on the synchronized request"
