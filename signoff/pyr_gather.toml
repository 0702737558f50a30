include = "signoff/pyr_gather.limits.toml"
design = "designs/pyr_gather.json"
patience = 3

[files]
synth = "build/pyr_gather/1_synth.v"
odb = "build/pyr_gather/8_final.odb"
gds = "build/pyr_gather/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyr_gather.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_gather.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pyr_gather.sdc"]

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
input_ns = [0.030, 2.5]
output_ns = [-0.030, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement by the project's own script"

# the lane copies of the top's bench hold these macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["lane_rsp_valid"]
reason = "the lane input register loads on every edge and the response reads it only in the cycle after a valid beat, since neither a clock gate nor an enable could take the pin in time; an assertion holds the valid pin to the expected beats"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the gather has no test-mode logic of its own; the pin keeps the test pins of every partition alike"
