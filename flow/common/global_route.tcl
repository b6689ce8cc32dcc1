set input_db $::env(BLOCK_DIR)/4_cts.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set setup_margin_ps 0
set hold_margin_ps 0
set slew_margin_pct 0
source $::env(FLOW_DIR)/$design/clock.tcl
if {[file exists $::env(FLOW_DIR)/$design/route.tcl]} {
  source $::env(FLOW_DIR)/$design/route.tcl
}

# GLOBAL ROUTE
# Overflow is read from the report below instead of stopping the router, so
# that a congested run still leaves its map and database to look at.
set congestion_report $out/reports/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# CONSTRAINTS
# The SDC is read on the routed estimates, because its port delays take
# their reference register from the clock arrival at the time of reading.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_DIR)/common/signoff_sdc.tcl
report_timing_summary $out/reports/5_1_route_timing.txt

# REPAIR ON ROUTED WIRES
# As after the tree, setup is repaired with scan off, and hold in func and
# then in shift.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

# SLEW ON THE FINAL ROUTE
# Where a setup asks for a slew margin, slew is repaired once more on the
# wires of the route above, because the incremental route can lengthen a
# net after the repairs have read it. Hold is repaired after it, because
# the buffers that shorten slow edges also speed up hold-critical nets (the
# lane's SRAM write data lost 50 ps, to -23.6 ps at the fast corner).
if {$slew_margin_pct > 0} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin_pct
  repair_hold

  # The test controls are held at 0 above, so their nets have no slew for
  # the repair. A hold buffer that the shift pass put on scan_en drove 44 SE
  # pins of acc_data at 344 ps in R40, against the 320 ps limit, so the
  # scan enable tree is repaired once more with them free.
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $slew_margin_pct
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
}
global_connect

# REPORTS
estimate_parasitics -global_routing
report_cells $out/reports/5_1_grt_cells.txt
report_timing_summary $out/reports/5_1_grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_1_grt_electrical.txt

write_db $out/5_1_grt.odb
