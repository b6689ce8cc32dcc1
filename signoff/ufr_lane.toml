include = "signoff/ufr_lane.limits.toml"
design = "designs/ufr_lane.json"

[files]
synth = "build/flow/ufr_lane/1_synth.v"
odb = "build/flow/ufr_lane/6_final.odb"
gds = "build/flow/ufr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufr_lane.func.sdc", "constraints/ufr_lane.clock_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufr_lane.shift.sdc", "constraints/ufr_lane.clock_port.sdc"]

# LANE PORT BUDGETS
# Derived from the top floorplan in doc/plan.rst. lane_en drives the root
# clock gate and gets only the spine station's share.
[[timing.port]]
name = "lane_en"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop at synthesis and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["in_weight[31]"]
reason = "a weight word is below p, so bit 31 of in_weight is always 0 and the lane does not read it"

# RELEASE 2.0 TARGETS
[[goal]]
figure = "die_area_um2"
max = 10972                    # 10% below release 1.1's 12,191.2 um²
