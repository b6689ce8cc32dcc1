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

[[allow]]
what = "constant_output"
names = ["res_data[31]"]
reason = "every result word is reduced below p < 2^31, so bit 31 of res_data is always 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[63]", "s_axis_tdata[95]"]
reason = "bits 31, 63 and 95 of a row are ignored (interface, Stream beats); bit 31 is read as part of a configuration value, and synthesis removes the FIFO and input register bits that hold 63 and 95, since nothing reads them"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_request", "u_core_reset.flush_acknowledge", "u_fifo.read_gray", "u_fifo.write_gray", "u_stream_in.core_acknowledge", "u_stream_in.fabric_request"]
reason = "the FIFO's Gray-coded pointers and the reset handshake between the two domains, each through a two-stage ufr_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_stream_in.u_pin_sync.stage1"]
modes = ["func"]
reason = "the fabric reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_pin_sync.stage1"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
to = ["u_decoder.last", "u_fifo.read_data"]
reason = "FIFO words are written in fab_clk and read in core_clk only once the synchronized write pointer shows them written"

# RELEASE 2.0 TARGETS
[[goal]]
figure = "die_area_um2"
max = 79017                    # 10% below release 1.1's 87,797.3 um²

[[goal]]
figure = "power_mw"
max = 155.1                    # release 1.1's full load in the bench's workload run, same SRAM estimates
