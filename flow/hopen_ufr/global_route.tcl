set input_db $::env(BLOCK_DIR)/4_cts.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
block_setup_margin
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

# CLOCK PIN SLEW
# Clock pins must see at most 60 ps at the typical corner. A register placed
# far from the rest of its leaf net, such as a station register pulled
# toward its neighbour station, sees the slew of that long wire, so such
# pins get a buffer of their own beside them. The buffer makes the register
# later, so this runs ahead of the balance on routed wires.
# Ahead of the balance the buffer is placed by insert_buffer, since the
# resizer refuses the parasitics (EST-0104) once a buffer has been made in
# the database. After the repairs it is made in the database, because
# insert_buffer then stops on the placer's grid (SIGFPE in pointOffMacro).
# The next detailed_placement legalizes it.
set far_sink_index 0
set far_sinks_moved 0
proc buffer_far_sinks {use_resizer} {
  global clock_slew_limit_ps clock_sink_buffer far_sink_index
  set far_sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
      dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set block [ord::get_db_block]
  dict for {net pins} $far_sinks {
    set x 0
    set y 0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [lindex $location 0] / [llength $pins]}]
      set y [expr {$y + [lindex $location 1] / [llength $pins]}]
    }
    if {$use_resizer} {
      set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
      insert_buffer -buffer_cell $clock_sink_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_sink_$far_sink_index -net_name clock_sink_net_$far_sink_index
      incr far_sink_index

      # The new buffer takes the leaf buffer's own input, so the far registers
      # see one buffer after that net, as their neighbours do. Behind the
      # leaf buffer R44's far registers of u_reduce.g_column[0] were clocked
      # 14 and 32 ps after every other register of the top.
      if {[string match BUF* [get_property $leaf_driver ref_name]]} {
        set parent [get_nets -of_objects [get_pins -of_objects $leaf_driver -filter "direction == input"]]
        set far_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
        set input [sta::sta_to_db_pin [get_pins -of_objects $far_driver -filter "direction == input"]]
        $input disconnect
        $input connect [sta::sta_to_db_net $parent]
        incr ::far_sinks_moved
      }
      continue
    }
    set old_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sink_buffer] clock_sink_$far_sink_index]
    set new_net [odb::dbNet_create $block clock_sink_$far_sink_index]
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
    incr far_sink_index
  }
  puts "clock pin slew: [dict size $far_sinks] nets with clock pins over $clock_slew_limit_ps ps buffered, $::far_sinks_moved buffers moved up one level"
}

global_route -start_incremental
detailed_placement
buffer_far_sinks 1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing

# BALANCE ON ROUTED CLOCKS
# The tree was balanced on placement estimates. Routed, the trunk's nets
# detour in steps on M4 and M5, its last repeater stage took 67 ps, and the
# registers of the eastern windows arrived up to 130 ps after those of the
# western ones. Groups, lane columns and the two trunks are balanced once
# more, as after the tree, on the routed wires. Each group is found again
# from its root: a window's register tap or a clock gate.
source $::env(FLOW_DIR)/hopen_ufr/balance.tcl
set block [ord::get_db_block]

proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set core_registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set core_registers [get_full_name $pin] 1
}
set roots {}
set lane_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm core_clk]
    dict lappend lane_pins [format %.3f [lindex [centre [$iterm getBBox]] 0]] $iterm
  } elseif {[regexp {^clock_(core_clk|fab_clk)_registers_(\d+)$} $name -> clock window]} {
    set pins [clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      dict set roots $clock tap_$window [list [get_pins $name/A] $pins]
    }
  } elseif {[string match ICG* [$master getName]]} {
    set pins [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} {
      set clock [expr {[dict exists $core_registers [get_full_name [lindex $pins 0]]] ? "core_clk" : "fab_clk"}]
      dict set roots $clock $name [list [get_pins $name/CLK] $pins]
    }
  }
}
set column_xs [lsort -real [dict keys $lane_pins]]
set columns [lsearch -all $column_xs *]
set handle [open $lane_views/ufr_lane_SS.latency]
regexp {late_ps ([-\d.]+)} [read $handle] -> lane_latency
close $handle

# The resizer's insert_buffer stops in the placer's grid (SIGFPE in
# pointOffMacro) until detailed_placement has run once in the session.
set delays 0
foreach round {1 2 3} {
  global_route -start_incremental
  detailed_placement
  set inserted 0
  dict for {clock members} $roots {
    set arrivals {}
    dict for {name member} $members {
      dict set arrivals $name [mean_late [lindex $member 1]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {name member} $members {
      set steps [expr {int(($latest - [dict get $arrivals $name]) / $trunk_delay_step_ps)}]
      set head [lindex $member 0]
      for {set step 0} {$step < $steps} {incr step} {
        set head [delay_ahead $head]
        incr inserted
      }
      dict set roots $clock $name [list $head [lindex $member 1]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap column $columns {column_arrival $column}]]
  foreach column $columns {
    set steps [expr {int(($latest - [column_arrival $column]) / $trunk_delay_step_ps)}]
    set head [get_pins clock_lanes_tap_$column/A]
    for {set step 0} {$step < $steps} {incr step} {
      set head [delay_ahead $head]
      incr inserted
    }
  }
  set lanes [expr {[tcl::mathop::+ {*}[lmap column $columns {column_arrival $column}]] / [llength $columns]}]
  set offset [expr {$lanes + $lane_latency - [register_arrival]}]
  set head [get_pins [expr {$offset > 0 ? "clock_core_clk_trunk_0/A" : "clock_lanes_trunk_0/A"}]]
  for {set step 0} {$step < int(abs($offset) / $trunk_delay_step_ps)} {incr step} {
    set head [delay_ahead $head]
    incr inserted
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  estimate_parasitics -global_routing
  incr delays $inserted
  puts [format "routed balance round %d: %d delay buffers, lanes at %.1f ps, top registers at %.1f ps" \
    $round $inserted [expr {$lanes + $lane_latency}] [register_arrival]]
  if {!$inserted} {
    break
  }
}

# The resizer refused the routed parasitics after these edits (EST-0104),
# so the design is routed once more before the leaf window and the repair.
global_route -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing

# LEAF WINDOW ON ROUTED CLOCKS
# Every register of the top's core clock that is more than core_leaf_window_ps
# ahead of the latest one is delayed in whole steps, as far as the latest
# register allows, so the latest register never moves. A leaf net that clocks
# only registers is delayed at its driver. The tree builder also hangs
# registers beside buffers on inner nets (R44: five registers of
# u_reduce.g_column[0] at 624 ps, its others up to 688 ps), and there, or
# where the net's own spread is too wide, the early registers get a delay
# string of their own. The lanes follow the top's registers through the
# trunks as above.
proc core_leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ufr_lane"} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] \
      [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return $leaves
}

proc arrival_range {leaves} {
  set times [lmap item [concat {*}[dict values $leaves]] {lindex $item 0}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The tree builder's dummy loads (clkload*) drive nothing, so only a gate,
# a lane or a driving buffer below a net counts as a subtree.
proc clocks_subtree {net} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "ufr_lane"} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ne "" && [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]} {
        return 1
      }
    }
  }
  return 0
}

puts [format "leaf window: top registers from %.1f to %.1f ps before" {*}[arrival_range [core_leaf_arrivals]]]
foreach round {1 2 3} {
  global_route -start_incremental
  detailed_placement
  set leaves [core_leaf_arrivals]
  lassign [arrival_range $leaves] earliest latest_register
  set threshold [expr {$latest_register - $core_leaf_window_ps}]
  set inserted 0
  set delayed_leaves 0
  set delayed_registers 0
  dict for {net items} $leaves {
    set times [lmap item $items {lindex $item 0}]
    set first [tcl::mathfunc::min {*}$times]
    if {$first >= $threshold} {
      continue
    }
    set needed [expr {int(ceil(($threshold - $first) / $trunk_delay_step_ps))}]
    set room [expr {int(($latest_register - [tcl::mathfunc::max {*}$times]) / $trunk_delay_step_ps)}]
    if {$room >= $needed && ![clocks_subtree $net]} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set head [get_pins -of_objects $driver -filter "lib_pin_name == A || lib_pin_name == CLK"]
      for {set step 0} {$step < $needed} {incr step} {
        set head [delay_ahead $head]
        incr inserted
      }
      incr delayed_leaves
      continue
    }
    set early {}
    set early_times {}
    foreach item $items {
      if {[lindex $item 0] < $threshold} {
        lappend early [lindex $item 1]
        lappend early_times [lindex $item 0]
      }
    }
    set room [expr {int(($latest_register - [tcl::mathfunc::max {*}$early_times]) / $trunk_delay_step_ps)}]
    set steps [expr {min($needed, $room)}]
    if {$steps <= 0} {
      continue
    }
    set head [get_pins $early]
    for {set step 0} {$step < $steps} {incr step} {
      set head [delay_ahead $head]
      incr inserted
    }
    incr delayed_registers [llength $early]
  }
  set lanes [expr {[tcl::mathop::+ {*}[lmap column $columns {column_arrival $column}]] / [llength $columns]}]
  set offset [expr {$lanes + $lane_latency - [register_arrival]}]
  set head [get_pins [expr {$offset > 0 ? "clock_core_clk_trunk_0/A" : "clock_lanes_trunk_0/A"}]]
  for {set step 0} {$step < int(abs($offset) / $trunk_delay_step_ps)} {incr step} {
    set head [delay_ahead $head]
    incr inserted
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  global_route -congestion_report_file $congestion_report -allow_congestion
  estimate_parasitics -global_routing
  incr delays $inserted
  puts [format "leaf window round %d: %d leaves and %d registers delayed, %d delay buffers, top registers from %.1f to %.1f ps" \
    $round $delayed_leaves $delayed_registers $inserted {*}[arrival_range [core_leaf_arrivals]]]
  if {!$inserted} {
    break
  }
}
report_timing_summary $out/reports/5_1_balance_timing.txt

# REPAIR ON ROUTED WIRES
# As after the tree, setup is repaired in func, hold in func and then in
# shift, and setup once more after the hold buffers. Extracted, long spine
# nets read up to a third more slew than on these estimates (32 station
# pins over the limit, at most 0.428 ns against 0.32), so the slew and
# capacitance repairs keep a margin, and run again after the hold buffers.
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# TEST CONTROL NETS
# The func SDC holds scan_en and test_mode at 0, and the repairs above leave
# constant nets alone. R20 routed a test_mode branch (a BUFx24 with 36 clock
# gate SE pins over 209 um) that sign-off read at up to 431 ps against the
# 320 ps limit at every corner and mode. Freed, the controls' slew is repaired
# here; repair_design alone left that net worse on R20's database, and with a
# longest wire of max_wire_length_um it split the four wires over 150 um with
# four buffers and left no slew violation.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length $max_wire_length_um -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental

# CLOCK PIN SLEW
# Sinks left over the limit by the repairs above get a buffer as well.
buffer_far_sinks 0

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
