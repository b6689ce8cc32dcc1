set input_db $::env(BLOCK_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_min_slack_ps -30
source $::env(FLOW_DIR)/common/fill.tcl
if {[file exists $::env(FLOW_DIR)/$design/route.tcl]} {
  source $::env(FLOW_DIR)/$design/route.tcl
}

# ENTRY CHECKS
# Detailed routing takes most of the flow's time, so it starts only from a
# global route without overflow and with setup nearly met.
set congestion_report $out/reports/5_1_congestion.rpt
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global route has overflow, see $congestion_report"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_func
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
source $::env(FLOW_DIR)/common/cut_keepout.tcl
set cut_keepouts [add_cut_keepouts [ord::get_db_block] $cut_keepout_cells $cut_keepout_grow_um]
detailed_route -output_drc $out/reports/5_route_drc.rpt -output_maze $out/logs/5_route_maze.log \
  -verbose 1 -drc_report_iter_step 5
set violations 0
if {[file exists $out/reports/5_route_drc.rpt]} {
  set handle [open $out/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "ROUTE violations $violations"
remove_cut_keepouts $cut_keepouts

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $out/reports/5_route_antennas.txt
puts "ROUTE antenna violations [ant::antenna_violation_count]"

write_db $out/5_route.odb
