include = ["signoff/hopen_ufr.limits.toml", "flow/hopen_ufr/power_sources.toml"]
design = "designs/hopen_ufr_eco1.json"
patience = 4

[files]
synth = "build/flow/hopen_ufr_eco1/1_synth.v"
odb = "build/flow/hopen_ufr_eco1/6_final.odb"
gds = "build/flow/hopen_ufr_eco1/6_final.gds"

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
model = ["build/eco1/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop at synthesis and the chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["res_data[31]"]
reason = "every result word is reduced below p < 2^31, so bit 31 of res_data is always 0"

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

# RELEASE 1.1 ECO
# The ECO's start is the release 1.0 top of this build. The old next-state
# cones of the changed registers (u_reduce.held, u_reduce.read_index,
# res_valid, res_last and the enable of u_reduce.u_result_gate) are removed:
# the synthesized gates _NNNNN_ that drove nothing once the patch's cones
# took their registers, and the three hold buffers that the release's flow
# had put in front of those registers.
[frozen]
start = "build/flow/hopen_ufr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_26555_", "_45222_", "_45223_", "_45224_", "_45225_", "_45226_", "_45227_", "_45228_", "_45229_",
  "_45230_", "_45233_", "_45234_", "_45235_", "_45236_", "_45237_", "_45238_", "_45595_", "_45596_",
  "_45597_", "_45598_", "_45599_", "_45600_", "_52669_", "_52670_", "_52671_", "_52672_", "_52861_",
  "_52911_", "_52912_", "_52916_", "_52917_", "_52918_", "_52919_", "_52920_",
  "hold6617", "hold6771", "hold6924",
]
reason = "the old next-state cones of the registers that release 1.1 changes, which drive nothing after the patch"

# ECO FIGURES
# Bounds from the ECO trial on the same start (runs/records/r26_eco1_port_net.rst),
# which cuts the new cones at no port net.
[[goal]]
figure = "cells_added"
max = 57                       # 56 cells of the new cones and one hold buffer

[[goal]]
figure = "cells_removed"
max = 37                       # the frozen.except list

[[goal]]
figure = "cells_resized"
max = 1                        # one cell upsized by the repair of the placed patch

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 161                      # the patch's nets, held neighbours the route released, and their neighbours' wire data
