include = "signoff/ufr_lane.limits.toml"
design = "designs/ufr_lane.json"

[files]
synth = "build/flow/ufr_lane/1_synth.v"
odb = "build/flow/ufr_lane/6_final.odb"
gds = "build/flow/ufr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufr_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops replace every flop at synthesis and the chains are stitched at layout"
