set input_db $::env(BLOCK_DIR)/7_1_patch.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/hopen_ufr/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# NETS OF THE PATCH
# A held net that a marker of an earlier round named is routed again too.
proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $names
}
set route_nets [read_names $out/7_1_patch_nets.txt]
set released_file $out/7_2_route_released.txt
set released [read_names $released_file]
foreach name $released {
  if {$name ni $route_nets} {
    lappend route_nets $name
  }
}
puts "ECO route round: [llength $route_nets] nets, [llength $released] of them named by markers of earlier rounds"

# HELD-WIRE ROUTE
# On the session's four threads, a fixed count, so that the route repeats.
set route_drc_report $out/reports/7_2_route_drc.rpt
source $::env(FLOW_DIR)/hopen_ufr/eco1_held_route.tcl

# MARKERS
# The router cannot move a held wire, so a marker between a held net and a
# routed one stays. The held nets that the markers name are written for the
# next round, which routes them again from the same start.
if {$route_markers} {
  set handle [open $route_drc_report]
  set named [regexp -all -inline -line {net:(\S+)} [read $handle]]
  close $handle
  set added {}
  foreach {match name} $named {
    if {[dict exists $held_nets $name] && $name ni $released && $name ni $added} {
      lappend added $name
    }
  }
  if {![llength $added]} {
    error "ECO route left $route_markers router markers on routed nets alone, see $route_drc_report"
  }
  set handle [open $released_file a]
  foreach name $added {
    puts $handle $name
  }
  close $handle
  puts "ECO route round: $route_markers router markers, held nets [join $added {, }] to route again"
  exit 3
}
check_antennas -report_file $out/reports/7_2_route_antennas.txt

# NET NAMES
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
report_cells $out/reports/7_2_route_cells.txt
write_db $out/7_2_route.odb
