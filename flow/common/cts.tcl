set input_db $::env(BLOCK_DIR)/3_place.odb
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/$design/clock.tcl

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
repair_clock_nets
detailed_placement
check_placement -verbose
global_connect

# PORT BUDGETS AGAINST THE TREE
# With the tree built, the SDC is read again so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# REPORTS
report_cells $out/reports/4_cts_cells.txt
report_timing_summary $out/reports/4_cts_timing.txt
report_clock_skew > $out/reports/4_cts_skew.txt
report_clock_latency -clock core_clk > $out/reports/4_cts_latency.txt

write_db $out/4_cts.odb
