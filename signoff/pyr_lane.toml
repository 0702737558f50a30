include = "signoff/pyr_lane.limits.toml"
design = "designs/pyr_lane.json"
patience = 3

[files]
synth = "build/pyr_lane/1_synth.v"
odb = "build/pyr_lane/8_final.odb"
gds = "build/pyr_lane/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pyr_lane.sdc"]

# partition ports: three tenths of the period inside, the rest belongs to the top
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.030, 0.6222]
output_ns = [-0.030, 0.6222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 3.5]
output_ns = [-0.030, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ports whose budget follows the top's own timing, as in the lane's SDC
[[timing.port]]
name = "pix_ready"
modes = ["func", "bist"]
output_ns = [-0.030, 0.6933]

[[timing.port]]
name = "pix_ready"
modes = ["shift"]
output_ns = [-0.030, 3.9]

[[timing.port]]
name = "bist_l0_addr*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "bist_l0_addr*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "bist_l0_op*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "bist_l0_op*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "bist_up_addr*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "bist_up_addr*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "bist_up_op*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "bist_up_op*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "pix_data*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "pix_data*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "rd_req_*"
modes = ["func", "bist"]
input_ns = [0.015, 0.6222]

[[timing.port]]
name = "rd_req_*"
modes = ["shift"]
input_ns = [0.015, 3.5]

[[timing.port]]
name = "rd_rsp_*"
modes = ["func", "bist"]
output_ns = [-0.045, 0.6222]

[[timing.port]]
name = "rd_rsp_*"
modes = ["shift"]
output_ns = [-0.045, 3.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement by the project's own script"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# lane bench: the tile stream can stall a lane only between beats and never drives the bist
# command groups, so these runs drive the lane's own ports. An extra bench counts for coverage
# and mutants but not at a release.
[[extra_bench]]
top = "pyr_lane_tb"
files = ["tb/pyr_ref_pkg.sv", "tb/pyr_lane_tb.sv"]
inc = ["tb"]
plusargs = ["+test=stalls +seed=1", "+test=stalls +seed=2", "+test=states", "+test=bist"]

[[allow]]
what = "unread_input"
names = ["pix_last"]
reason = "the lane ends a tile on its own count of 648 pairs, so the stream's last flag is not read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test-mode logic of its own; the pin keeps the test pins of every partition alike"

# power at the stated throughput: the workload's window in which every lane takes a tile every 700 cycles
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
