set design ufr_lane
set clock_period_ps 909
set logic_budget_ps 650
set scan_enable_port scan_en
set test_ports {scan_en test_mode}

# SYNTHESIS
set synth_vt {L}
set macro_names {fakeram_256x64 fakeregfile_128x64}

# Only the accumulators' drain add is close to the period (+20 ps after the
# clock tree), so it alone keeps a Kogge-Stone tree. Every other add had at
# least 120 ps to spare and takes the Brent-Kung tree.
set prefix_adder_sources {rtl/lane/ufr_acc.sv}

# The multipliers' carry-save trees and 3:2 rows take FAx1, which is less
# than half the area of two XOR2 and a MAJ. In LVT the tree stage then
# misses the period at placement, so the adders that feed the tree's
# registers take SLVT (848 cells, about 3% of the lane).
set full_adder_sources {rtl/common/ufr_mont_mul.sv}
set fast_adder_registers {*.tree_sum *.tree_carry}
set block_libs {}
set block_lefs {}

# TIMING
set sdc_func $::env(PROJECT_DIR)/constraints/ufr_lane.func.sdc
set sdc_shift $::env(PROJECT_DIR)/constraints/ufr_lane.shift.sdc
set sdc_signoff $::env(PROJECT_DIR)/constraints/ufr_lane.clock_port.sdc

# FLOORPLAN
set lane_utilization 0.56
set lane_aspect 1.5

# PLACEMENT
# One site of padding on each side brings the cells to about 0.68 of the
# free area, so the target leaves some room for timing-driven spreading.
set place_density 0.72

# SCAN
# One clock, four chains from scan_in[k] to scan_out[k].
set scan_domains {{core_clk {0 1 2 3}}}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
