include = ["signoff/hopen_ufr.limits.toml", "flow/hopen_ufr/power_sources.toml"]
design = "designs/hopen_ufr.json"
patience = 4

[files]
synth = "build/flow/hopen_ufr/1_synth.v"
odb = "build/flow/hopen_ufr/6_final.odb"
gds = "build/flow/hopen_ufr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hopen_ufr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopen_ufr.shift.sdc"]

[[macro]]
name = "ufr_lane"
lef = "build/flow/ufr_lane/ufr_lane.lef"
gds = "build/flow/ufr_lane/6_final.gds"
lib = { slow = "build/flow/ufr_lane/ufr_lane_SS.lib", typical = "build/flow/ufr_lane/ufr_lane_TT.lib", fast = "build/flow/ufr_lane/ufr_lane_FF.lib" }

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
