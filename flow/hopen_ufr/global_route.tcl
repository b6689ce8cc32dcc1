set input_db $::env(BLOCK_DIR)/4_cts.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
source $::env(FLOW_DIR)/hopen_ufr/route.tcl

# GLOBAL ROUTE
# Overflow is read from the report below instead of stopping the router, so
# that a congested run still leaves its map and database to look at.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_report $out/reports/5_1_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary $out/reports/5_1_route_timing.txt

# REPAIR ON ROUTED WIRES
# As after the tree, setup is repaired in func, hold in func and then in
# shift, and setup once more after the hold buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_route -start_incremental

# CLOCK PIN SLEW
# Clock pins must see at most 60 ps at the typical corner. A register placed
# far from the rest of its leaf net, such as a station register pulled
# toward its neighbour station, sees the slew of that long wire, so such
# pins get a buffer of their own beside them.
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# The buffer is made in the database, because the resizer's insert_buffer
# stops on the placer's grid at this point of the flow (SIGFPE in
# pointOffMacro). detailed_placement below legalizes it.
set block [ord::get_db_block]
set index 0
dict for {net pins} $far_sinks {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0] / [llength $pins]}]
    set y [expr {$y + [lindex $location 1] / [llength $pins]}]
  }
  set old_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sink_buffer] clock_sink_$index]
  set new_net [odb::dbNet_create $block clock_sink_$index]
  $new_net setSigType CLOCK
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock pin slew: [dict size $far_sinks] nets with clock pins over $clock_slew_limit_ps ps buffered"

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
global_connect

# REPORTS
estimate_parasitics -global_routing
report_cells $out/reports/5_1_grt_cells.txt
report_timing_summary $out/reports/5_1_grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_1_grt_electrical.txt

write_db $out/5_1_grt.odb
write_guides $out/5_1_grt.guide
