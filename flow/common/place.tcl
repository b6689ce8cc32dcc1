set input_db $::env(BLOCK_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# A setup may raise the weight that timing-driven placement gives its most
# critical nets (place_timing_weight_max).
set place_args {}
if {[info exists place_timing_weight_max]} {
  lappend place_args -timing_driven_net_weight_max $place_timing_weight_max
}
global_placement -timing_driven {*}$place_args -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitched by location once the flops have places, ahead of the port
# buffers and the repair, which then treat the scan wires as any other.
if {[info exists scan_domains]} {
  source $::env(FLOW_DIR)/common/stitch.tcl
}
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# The test controls are freed for the repair alone, because the resizer
# skips nets under case analysis and the scan enable reaches every flop.
# The functional values return before the reports.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports -inputs -outputs
set repair_args {}
if {[info exists max_wire_length_um]} {
  lappend repair_args -max_wire_length $max_wire_length_um
}
repair_design {*}$repair_args
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
report_cells $out/reports/3_1_repair_cells.txt

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cells $out/reports/3_place_cells.txt
report_timing_summary $out/reports/3_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place_electrical.txt

write_db $out/3_place.odb
