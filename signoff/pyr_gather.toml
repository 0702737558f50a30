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
input_ns = [0.030, 3.5]
output_ns = [-0.030, 3.5]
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

[[allow]]
what = "unread_input"
names = [
  "lane_rsp_data[57]", "lane_rsp_data[58]", "lane_rsp_data[59]", "lane_rsp_data[60]", "lane_rsp_data[61]", "lane_rsp_data[62]", "lane_rsp_data[63]", "lane_rsp_data[121]",
  "lane_rsp_data[122]", "lane_rsp_data[123]", "lane_rsp_data[124]", "lane_rsp_data[125]", "lane_rsp_data[126]", "lane_rsp_data[127]", "lane_rsp_data[185]", "lane_rsp_data[186]",
  "lane_rsp_data[187]", "lane_rsp_data[188]", "lane_rsp_data[189]", "lane_rsp_data[190]", "lane_rsp_data[191]", "lane_rsp_data[249]", "lane_rsp_data[250]", "lane_rsp_data[251]",
  "lane_rsp_data[252]", "lane_rsp_data[253]", "lane_rsp_data[254]", "lane_rsp_data[255]", "lane_rsp_data[313]", "lane_rsp_data[314]", "lane_rsp_data[315]", "lane_rsp_data[316]",
  "lane_rsp_data[317]", "lane_rsp_data[318]", "lane_rsp_data[319]", "lane_rsp_data[377]", "lane_rsp_data[378]", "lane_rsp_data[379]", "lane_rsp_data[380]", "lane_rsp_data[381]",
  "lane_rsp_data[382]", "lane_rsp_data[383]", "lane_rsp_data[441]", "lane_rsp_data[442]", "lane_rsp_data[443]", "lane_rsp_data[444]", "lane_rsp_data[445]", "lane_rsp_data[446]",
  "lane_rsp_data[447]", "lane_rsp_data[505]", "lane_rsp_data[506]", "lane_rsp_data[507]", "lane_rsp_data[508]", "lane_rsp_data[509]", "lane_rsp_data[510]", "lane_rsp_data[511]",
  "lane_rsp_data[569]", "lane_rsp_data[570]", "lane_rsp_data[571]", "lane_rsp_data[572]", "lane_rsp_data[573]", "lane_rsp_data[574]", "lane_rsp_data[575]", "lane_rsp_data[633]",
  "lane_rsp_data[634]", "lane_rsp_data[635]", "lane_rsp_data[636]", "lane_rsp_data[637]", "lane_rsp_data[638]", "lane_rsp_data[639]", "lane_rsp_data[697]", "lane_rsp_data[698]",
  "lane_rsp_data[699]", "lane_rsp_data[700]", "lane_rsp_data[701]", "lane_rsp_data[702]", "lane_rsp_data[703]", "lane_rsp_data[761]", "lane_rsp_data[762]", "lane_rsp_data[763]",
  "lane_rsp_data[764]", "lane_rsp_data[765]", "lane_rsp_data[766]", "lane_rsp_data[767]", "lane_rsp_data[825]", "lane_rsp_data[826]", "lane_rsp_data[827]", "lane_rsp_data[828]",
  "lane_rsp_data[829]", "lane_rsp_data[830]", "lane_rsp_data[831]", "lane_rsp_data[889]", "lane_rsp_data[890]", "lane_rsp_data[891]", "lane_rsp_data[892]", "lane_rsp_data[893]",
  "lane_rsp_data[894]", "lane_rsp_data[895]", "lane_rsp_data[953]", "lane_rsp_data[954]", "lane_rsp_data[955]", "lane_rsp_data[956]", "lane_rsp_data[957]", "lane_rsp_data[958]",
  "lane_rsp_data[959]", "lane_rsp_data[1017]", "lane_rsp_data[1018]", "lane_rsp_data[1019]", "lane_rsp_data[1020]", "lane_rsp_data[1021]", "lane_rsp_data[1022]", "lane_rsp_data[1023]",
]
reason = "a lane word holds 57 bits of a pixel in each 64-bit bank, and the gather reads those alone"

# power at the stated throughput: the workload's window in which every lane takes a tile every 700 cycles
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
