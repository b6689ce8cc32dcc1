set input_db $::env(BLOCK_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/hopen_ufr/route.tcl

set block [ord::get_db_block]

# ENTRY CHECKS
# Detailed routing takes most of the flow's time, so it starts only from a
# global route without overflow and with setup nearly met.
set congestion_report $out/reports/5_1_congestion.rpt
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global route has overflow, see $congestion_report"
}
# R20 routed with two slew misses in the global route stage's own report
# (clock-gate SE pins on a test_mode net) and sign-off then read nine.
electrical_entry_check $out/reports/5_1_grt_electrical.txt
estimate_parasitics -global_routing
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_slack < $route_min_slack_ps} {
  error "setup slack at global route is $worst_slack ps, below $route_min_slack_ps ps"
}

# FILL
# Fill and decap cells go in ahead of the router, which then keeps its wires
# clear of their metal.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above, M2 to M7. It
# runs on eight threads, a fixed count so that runs repeat, because it takes
# most of the flow's time.
set_thread_count 8
source $::env(FLOW_DIR)/common/cut_keepout.tcl
set cut_keepouts [add_cut_keepouts $block $cut_keepout_cells $cut_keepout_grow_um]
detailed_route -output_drc $out/reports/5_route_drc.rpt -output_maze $out/logs/5_route_maze.log \
  -verbose 1 -drc_report_iter_step 5
remove_cut_keepouts $cut_keepouts
check_antennas -report_file $out/reports/5_route_antennas.txt

# NET NAMES
# The trunk, tap, delay and split buffers of the clock steps share their
# names with their output nets, which Verilog does not allow in one module.
# Such nets are renamed before any netlist is written.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

write_db $out/5_route.odb
