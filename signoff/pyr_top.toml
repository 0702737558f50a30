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
from = ["rst_local_n", "u_ring_reset_sync.synchronized_n"]
reason = "each domain's synchronized reset enters a second synchronizer in the other domain, which holds that side of both handshakes in reset; on the core side that is rst_local_n, the copy of the core reset that the top's splitter and bridges run on"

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

[power]
# power at the stated throughput: the workload's window in which every lane takes a tile every 700 cycles
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# bump pads as the plan of the pyramid and gradient unit places them (Power), a point on each M9 strap of
# the rail under a 16 um pad; the points sit on the top's straps, so regenerate them when those move
sources.VDD = [
  ["M9", 20.740, 35.240], ["M9", 25.940, 35.240], ["M9", 31.140, 35.240],
  ["M9", 20.740, 85.240], ["M9", 25.940, 85.240], ["M9", 31.140, 85.240],
  ["M9", 20.740, 135.240], ["M9", 25.940, 135.240], ["M9", 31.140, 135.240],
  ["M9", 20.740, 185.240], ["M9", 25.940, 185.240], ["M9", 31.140, 185.240],
  ["M9", 72.740, 35.240], ["M9", 77.940, 35.240], ["M9", 83.140, 35.240],
  ["M9", 72.740, 85.240], ["M9", 77.940, 85.240], ["M9", 83.140, 85.240],
  ["M9", 72.740, 135.240], ["M9", 77.940, 135.240], ["M9", 83.140, 135.240],
  ["M9", 72.740, 185.240], ["M9", 77.940, 185.240], ["M9", 83.140, 185.240],
  ["M9", 119.540, 35.240], ["M9", 124.740, 35.240], ["M9", 129.940, 35.240],
  ["M9", 119.540, 85.240], ["M9", 124.740, 85.240], ["M9", 129.940, 85.240],
  ["M9", 119.540, 135.240], ["M9", 124.740, 135.240], ["M9", 129.940, 135.240],
  ["M9", 119.540, 185.240], ["M9", 124.740, 185.240], ["M9", 129.940, 185.240],
  ["M9", 171.540, 35.240], ["M9", 176.740, 35.240], ["M9", 181.940, 35.240],
  ["M9", 171.540, 85.240], ["M9", 176.740, 85.240], ["M9", 181.940, 85.240],
  ["M9", 171.540, 135.240], ["M9", 176.740, 135.240], ["M9", 181.940, 135.240],
  ["M9", 171.540, 185.240], ["M9", 176.740, 185.240], ["M9", 181.940, 185.240],
  ["M9", 223.540, 35.240], ["M9", 228.740, 35.240], ["M9", 233.940, 35.240],
  ["M9", 223.540, 85.240], ["M9", 228.740, 85.240], ["M9", 233.940, 85.240],
  ["M9", 223.540, 135.240], ["M9", 228.740, 135.240], ["M9", 233.940, 135.240],
  ["M9", 223.540, 185.240], ["M9", 228.740, 185.240], ["M9", 233.940, 185.240],
  ["M9", 270.340, 35.240], ["M9", 275.540, 35.240], ["M9", 280.740, 35.240],
  ["M9", 270.340, 85.240], ["M9", 275.540, 85.240], ["M9", 280.740, 85.240],
  ["M9", 270.340, 135.240], ["M9", 275.540, 135.240], ["M9", 280.740, 135.240],
  ["M9", 270.340, 185.240], ["M9", 275.540, 185.240], ["M9", 280.740, 185.240],
  ["M9", 322.340, 35.240], ["M9", 327.540, 35.240], ["M9", 332.740, 35.240],
  ["M9", 322.340, 85.240], ["M9", 327.540, 85.240], ["M9", 332.740, 85.240],
  ["M9", 322.340, 135.240], ["M9", 327.540, 135.240], ["M9", 332.740, 135.240],
  ["M9", 322.340, 185.240], ["M9", 327.540, 185.240], ["M9", 332.740, 185.240],
]
sources.VSS = [
  ["M9", 44.140, 10.240], ["M9", 49.340, 10.240], ["M9", 54.540, 10.240], ["M9", 59.740, 10.240],
  ["M9", 44.140, 60.240], ["M9", 49.340, 60.240], ["M9", 54.540, 60.240], ["M9", 59.740, 60.240],
  ["M9", 44.140, 110.240], ["M9", 49.340, 110.240], ["M9", 54.540, 110.240], ["M9", 59.740, 110.240],
  ["M9", 44.140, 160.240], ["M9", 49.340, 160.240], ["M9", 54.540, 160.240], ["M9", 59.740, 160.240],
  ["M9", 96.140, 10.240], ["M9", 101.340, 10.240], ["M9", 106.540, 10.240],
  ["M9", 96.140, 60.240], ["M9", 101.340, 60.240], ["M9", 106.540, 60.240],
  ["M9", 96.140, 110.240], ["M9", 101.340, 110.240], ["M9", 106.540, 110.240],
  ["M9", 96.140, 160.240], ["M9", 101.340, 160.240], ["M9", 106.540, 160.240],
  ["M9", 148.140, 10.240], ["M9", 153.340, 10.240], ["M9", 158.540, 10.240],
  ["M9", 148.140, 60.240], ["M9", 153.340, 60.240], ["M9", 158.540, 60.240],
  ["M9", 148.140, 110.240], ["M9", 153.340, 110.240], ["M9", 158.540, 110.240],
  ["M9", 148.140, 160.240], ["M9", 153.340, 160.240], ["M9", 158.540, 160.240],
  ["M9", 194.940, 10.240], ["M9", 200.140, 10.240], ["M9", 205.340, 10.240],
  ["M9", 194.940, 60.240], ["M9", 200.140, 60.240], ["M9", 205.340, 60.240],
  ["M9", 194.940, 110.240], ["M9", 200.140, 110.240], ["M9", 205.340, 110.240],
  ["M9", 194.940, 160.240], ["M9", 200.140, 160.240], ["M9", 205.340, 160.240],
  ["M9", 246.940, 10.240], ["M9", 252.140, 10.240], ["M9", 257.340, 10.240],
  ["M9", 246.940, 60.240], ["M9", 252.140, 60.240], ["M9", 257.340, 60.240],
  ["M9", 246.940, 110.240], ["M9", 252.140, 110.240], ["M9", 257.340, 110.240],
  ["M9", 246.940, 160.240], ["M9", 252.140, 160.240], ["M9", 257.340, 160.240],
  ["M9", 298.940, 10.240], ["M9", 304.140, 10.240], ["M9", 309.340, 10.240],
  ["M9", 298.940, 60.240], ["M9", 304.140, 60.240], ["M9", 309.340, 60.240],
  ["M9", 298.940, 110.240], ["M9", 304.140, 110.240], ["M9", 309.340, 110.240],
  ["M9", 298.940, 160.240], ["M9", 304.140, 160.240], ["M9", 309.340, 160.240],
  ["M9", 345.740, 10.240], ["M9", 350.940, 10.240], ["M9", 356.140, 10.240],
  ["M9", 345.740, 60.240], ["M9", 350.940, 60.240], ["M9", 356.140, 60.240],
  ["M9", 345.740, 110.240], ["M9", 350.940, 110.240], ["M9", 356.140, 110.240],
  ["M9", 345.740, 160.240], ["M9", 350.940, 160.240], ["M9", 356.140, 160.240],
]
