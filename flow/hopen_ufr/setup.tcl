set design hopen_ufr
set clock_period_ps 909
set logic_budget_ps 650
set scan_enable_port scan_en
set test_ports {scan_en test_mode}

# SYNTHESIS
# State machines keep their RTL encoding. Recoded, ten of the top's state
# registers lost their RTL names, and the RTL check left the registers that
# one of them feeds (u_decoder.next_challenge) unmatched.
set synth_vt {L}
set synth_keep_fsm 1
set macro_names {}

# The weight generator's multiplier takes its compressor tree on FAx1 cells,
# as the lane's multipliers do, and every other add takes a Brent-Kung tree.
# At the first global route of the release 2.0 top (R36) the overflow sat on
# the spine, which the Kogge-Stone trees and the XOR and majority cells of
# that multiplier crowd. On R34's lane views at 10 um channels, FAx1 in the
# multiplier cut the overflowing edges from 2,556 to 1,760, and with
# Brent-Kung trees as well the route's worst slack went from -221 ps to
# -108 ps (R37). At 8 um the multiplier's tree stage had missed by up to 45 ps
# after the clock tree with FAx1 alone, since its cells spread along a
# crowded spine.
set prefix_adder_sources {}
set full_adder_sources {rtl/common/ufr_mont_mul.sv}
set fast_adder_registers {*.tree_sum *.tree_carry}

# LANE VIEWS
# The lane is a hardened block, read as its abstract and its timing views.
# A session of one corner reads that corner's view. Several corners start
# from the slow view, beside which the others lie.
set lane_views $::env(LANE_VIEWS)
set lane_view_tag SS
if {[info exists timing_corners] && [llength $timing_corners] == 1} {
  set lane_view_tag [dict get {slow SS typical TT fast FF} $timing_corners]
}
set block_libs [list $lane_views/ufr_lane_$lane_view_tag.lib]
set block_lefs [list $lane_views/ufr_lane.lef]

# TIMING
set sdc_func $::env(PROJECT_DIR)/constraints/hopen_ufr.func.sdc
set sdc_shift $::env(PROJECT_DIR)/constraints/hopen_ufr.shift.sdc

# FLOORPLAN
# The die is 2:1, so a wider channel between lane columns also makes the
# spine taller. On the release 2.0 lanes a 5 um channel left a spine of 61
# rows, which the top's cells filled to 73% after the clock tree, and 6 um
# one of 69 rows. Both needed 26 rounds of rerouting to clear the global
# route's overflow, and at 6 um spine paths read up to 1 ns short after it.
# An 8 um channel gives release 1.1's 77 rows, but its global route still
# overflowed at the lanes' pin rows after 24 rounds (R36). A channel at the
# 10 um limit gives a spine of 26.19 um, and halved the first global route's
# overflowing edges with the cells above (R37). The pitch is rounded up to
# the grid, so 9.9 um gives channels of 9.936 um (doc/plan.rst, Top
# floorplan).
set channel_target_um 9.9

# ROUTING
# M7 is the only signal layer over the lanes, and M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# PLACEMENT
# Spine nets run up to 570 um from the west pins to the east lanes, so
# repair buffers every long wire.
set place_density 0.60
set max_wire_length_um 150

# The weight generator's multiplier sums its Booth rows through six levels
# of FAx1 to its tree registers in one cycle, and FAx1 has no larger size.
# With the decoder's error mend the netlist changed slightly, and placement
# at the stock timing weight spread the adders along the spine apart from
# the tree registers: R46 placed at -184.2 ps and routed globally at
# -111.3 ps, every failing endpoint in that cone, with FAx1 outputs driving
# 5.8 to 7.6 fF. Placement regions around the cone packed it but made global
# routing detour clock nets (R46). Timing-driven placement's weight on the
# critical nets, at 10, pulled the cone together (a setting of 5 gave the
# same placement as none): -28.8 ps against -122.8 ps at placement
# on the lane's clock tree views (R47).
set place_timing_weight_max 10

# SCAN
# Chain 4L+c runs through core_clk flops of the top and then lane L's
# chain c; the two last chains hold the fab_clk flops. The count follows
# the RTL's LANES.
set scan_lanes 6
set scan_core_chains {}
for {set k 0} {$k < 4 * $scan_lanes} {incr k} {
  lappend scan_core_chains $k
}
set scan_domains [list [list core_clk $scan_core_chains] [list fab_clk [list [expr {4 * $scan_lanes}] [expr {4 * $scan_lanes + 1}]]]]
