set input_db $::env(BLOCK_DIR)/3_place.odb
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunk along the spine
# runs on M5, which has 19.
set_wire_rc -clock -layer M5

# TREE
# The lanes' clock pins take their insertion delay from the lane view, so the
# tree balances the top's registers against the lanes' own registers.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean register arrival, so the constraints
# are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired in functional mode. For hold the scan enable and test
# mode are left free, so that shift paths get their hold buffers too, while
# the scan enable net itself (10 ns in shift) is not held to 909 ps.
repair_timing -setup -skip_pin_swap
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 10
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cells $out/reports/4_cts_cells.txt
report_timing_summary $out/reports/4_cts_timing.txt
report_clock_skew > $out/reports/4_cts_skew.txt

write_db $out/4_cts.odb
