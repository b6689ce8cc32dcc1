set input_db $::env(BLOCK_DIR)/3_place.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# LANE CLOCK PINS
# The lanes leave core_clk while the tree builder runs, because it would
# put them on a macro tree of its own. The spine trunk drives them instead.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    lassign [centre [$iterm getBBox]] x y
    dict lappend lane_pins [format %.3f $x] $iterm
    $iterm disconnect
  }
}
set column_xs [lsort -real [dict keys $lane_pins]]

# REGISTER TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# SPINE TRUNK
# A root buffer beside the west pin, repeaters along the middle of the
# spine and one tap at each lane column. The trunk shares only the pin with
# the register tree, so each side can be delayed on its own below.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x trunk_y
set core_x [microns [[$block getCoreArea] xMin]]

proc add_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

set stops [list [list [expr {$core_x + 1.0}] -1]]
foreach x $column_xs {
  set from [lindex $stops end 0]
  set segments [expr {int(ceil(($x - $from) / $trunk_repeater_distance_um))}]
  for {set step 1} {$step < $segments} {incr step} {
    lappend stops [list [expr {$from + ($x - $from) * $step / $segments}] -1]
  }
  lappend stops [list $x [lsearch $column_xs $x]]
}
set net $port_net
set index 0
foreach stop $stops {
  lassign $stop x column
  set net [add_buffer clock_trunk_$index $trunk_buffer $x $trunk_y $net]
  if {$column >= 0} {
    set tap_net [add_buffer clock_tap_$column $trunk_tap_buffer $x $trunk_y $net]
    foreach iterm [dict get $lane_pins $x] {
      $iterm connect $tap_net
    }
  }
  incr index
}
puts [format "trunk: %d repeaters at x = %s um, taps at x = %s um, y = %.3f um" \
  [llength $stops] [lmap stop $stops {format %.1f [lindex $stop 0]}] [lmap x $column_xs {format %.1f $x}] $trunk_y]

# BALANCE
# Lane registers are clocked at the lane pin plus the lane's own mean
# arrival, which its slow view gives. Late arrivals at the slow corner are
# compared on both sides. The earlier lane columns are delayed to the
# latest, and then whichever of the register tree and the trunk is early is
# delayed ahead of its first buffer.
set handle [open $lane_views/ufr_lane_SS.latency]
regexp {late_ps ([-\d.]+)} [read $handle] -> lane_latency
close $handle

proc column_arrival {column} {
  global lane_pins column_xs
  set worst 0.0
  foreach iterm [dict get $lane_pins [lindex $column_xs $column]] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set pin [get_pins -of_objects [get_cells -filter "full_name == $name"] -filter "lib_pin_name == core_clk"]
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

proc lane_arrival {} {
  global column_xs
  set columns [lsearch -all $column_xs *]
  expr {[tcl::mathop::+ {*}[lmap column $columns {column_arrival $column}]] / [llength $columns]}
}

proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ufr_lane"} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# A delay buffer goes in between the given loads and their net, so the
# input of the new driver of those loads is the next place to delay.
proc delay_ahead {pins x y} {
  global trunk_delay_buffer
  insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"
}

estimate_parasitics -placement
set columns [lsearch -all $column_xs *]
set latest [tcl::mathfunc::max {*}[lmap column $columns {column_arrival $column}]]
foreach column $columns {
  set head [get_pins clock_tap_$column/A]
  while {[column_arrival $column] < $latest - $trunk_tolerance_ps} {
    set head [delay_ahead $head [lindex $column_xs $column] $trunk_y]
  }
}

set trunk_head [get_pins clock_trunk_0/A]
set register_heads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
    lappend register_heads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delays 0
while {$delays < 40} {
  set offset [expr {[lane_arrival] + $lane_latency - [register_arrival]}]
  if {$offset > $trunk_tolerance_ps} {
    set register_heads [delay_ahead $register_heads [expr {$core_x + 1.0}] $trunk_y]
  } elseif {$offset < -$trunk_tolerance_ps} {
    set trunk_head [delay_ahead $trunk_head [expr {$core_x + 1.0}] $trunk_y]
  } else {
    break
  }
  incr delays
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set handle [open $out/reports/4_1_trunk.txt w]
foreach column $columns {
  puts $handle [format "lane_pin_ps column %d %.1f" $column [column_arrival $column]]
}
puts $handle [format "lane_latency_ps %.1f" $lane_latency]
puts $handle [format "lane_registers_ps %.1f" [expr {[lane_arrival] + $lane_latency}]]
puts $handle [format "top_registers_ps %.1f" [register_arrival]]
puts $handle "delay_buffers $delays"
close $handle
puts [read [set handle [open $out/reports/4_1_trunk.txt]]]
close $handle
report_clock_latency -clock core_clk > $out/reports/4_1_tree_latency.txt

# PORT BUDGETS AGAINST THE TREE
# With the tree built, the SDC is read again so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_timing_summary $out/reports/4_1_tree_timing.txt

# SETUP REPAIR
# The functional case analysis stays, because a free scan enable would put
# every SE pin on a critical path from its port.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# HOLD REPAIR
# The test controls are freed, so that shift paths get hold buffers too.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin_ps
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cells $out/reports/4_cts_cells.txt
report_timing_summary $out/reports/4_cts_timing.txt
report_clock_skew > $out/reports/4_cts_skew.txt
report_clock_latency -clock core_clk > $out/reports/4_cts_latency.txt

# LANE ENABLES
# lane_en goes from its station register to the lane's root clock gate. The
# view times the gate against the lane pin, one lane insertion ahead of the
# station register's clock.
set handle [open $out/reports/4_cts_lane_enable.txt w]
foreach cell [get_cells -filter "ref_name == ufr_lane"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == lane_en"]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set hold_path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  puts $handle [format "lane_enable_ps %s setup %.1f hold %.1f" [get_full_name $cell] \
    [get_property $path slack] [get_property $hold_path slack]]
}
close $handle
puts [read [set handle [open $out/reports/4_cts_lane_enable.txt]]]
close $handle

write_db $out/4_cts.odb
