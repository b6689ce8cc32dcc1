set input_db $::env(BLOCK_DIR)/3_place.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
source $::env(FLOW_DIR)/hopen_ufr/balance.tcl
set block [ord::get_db_block]

# CLOCK GATES
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# CLOCK SINKS
# Every sink of both clocks leaves its port net. Registers and clock gates
# are sorted into windows along the spine, lanes by their column. Each gate
# keeps the registers that it clocks, so its branch can be timed as a group.
set core_x [microns [[$block getCoreArea] xMin]]
set windows {}
set groups {}
set large_gates {}
foreach clock {core_clk fab_clk} {
  set port_net($clock) [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net($clock) getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [centre [$iterm getBBox]] x y
    if {[$master isBlock]} {
      dict lappend lane_pins [format %.3f $x] $iterm
    } else {
      set window [expr {int(($x - $core_x) / $trunk_window_um)}]
      set kind [expr {[string match ICG* [$master getName]] ? "gates" : "registers"}]
      dict lappend windows $clock $window
      if {$kind eq "gates"} {
        set registers {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend registers [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          }
        }
        if {[llength $registers] >= $clock_large_gate_registers} {
          set kind large
          dict lappend large_gates $clock $inst
        } elseif {[llength $registers]} {
          dict set groups $clock [$inst getName] [list [get_pins [$inst getName]/CLK] $registers]
        }
      } else {
        dict lappend window_registers $clock,$window [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
      dict lappend sinks $clock,$window,$kind $iterm
    }
    $iterm disconnect
  }
}
set column_xs [lsort -real [dict keys $lane_pins]]

# TRUNKS
# Each clock gets a trunk of repeaters along the middle of the spine. A feed
# takes the clock from its west pin to the middle of the clock's sinks, and
# two branches run from there to the west and to the east, with repeaters at
# most trunk_repeater_distance_um apart. Every window with sinks hangs a
# register tap and a gate tap on the branch, where the branch passes it.
# Fed from the west end instead, the trunk reached the eastern windows ten
# repeaters after the western ones, so the western groups were padded with
# up to 290 ps of delay buffers of their own, and 5% OCV on that unshared
# delay cost about 70 ps on paths between groups. The lanes get a trunk of
# their own, so lanes and top registers can be delayed apart.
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

# Repeater places from one x to another, at most trunk_repeater_distance_um
# apart, the last one at the far end.
proc trunk_steps {from to} {
  global trunk_repeater_distance_um
  set segments [expr {max(1, int(ceil(abs($to - $from) / $trunk_repeater_distance_um)))}]
  set steps {}
  for {set step 1} {$step <= $segments} {incr step} {
    lappend steps [expr {$from + ($to - $from) * $step / $segments}]
  }
  return $steps
}

lassign [centre [[$block findBTerm core_clk] getBBox]] port_x trunk_y
set tap_nets {}
set large_taps 0
foreach trunk {lanes core_clk fab_clk} {
  set points {}
  if {$trunk eq "lanes"} {
    set clock core_clk
    foreach x $column_xs {
      lappend points $x $x
    }
  } else {
    set clock $trunk
    foreach window [lsort -integer -unique [dict get $windows $clock]] {
      lappend points [expr {$core_x + ($window + 0.5) * $trunk_window_um}] $window
    }
  }
  set middle [expr {([lindex $points 0] + [lindex $points end-1]) / 2.0}]
  set net $port_net($clock)
  set index 0
  foreach x [concat [list [expr {$core_x + 1.0}]] [trunk_steps [expr {$core_x + 1.0}] $middle]] {
    set net [add_buffer clock_${trunk}_trunk_$index $trunk_buffer $x $trunk_y $net]
    incr index
  }
  set middle_net $net
  foreach side {west east} {
    set branch {}
    foreach {x label} $points {
      if {($side eq "west") == ($x <= $middle)} {
        lappend branch [list $x $label]
      }
    }
    set branch [lsort -real -index 0 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $branch]
    set net $middle_net
    set from $middle
    foreach point $branch {
      lassign $point x label
      if {abs($x - $from) > $trunk_repeater_distance_um} {
        foreach step [lrange [trunk_steps $from $x] 0 end-1] {
          set net [add_buffer clock_${trunk}_trunk_$index $trunk_buffer $step $trunk_y $net]
          set from $step
          incr index
        }
      }
      if {$trunk eq "lanes"} {
        set tap_net [add_buffer clock_lanes_tap_[lsearch $column_xs $label] $trunk_lane_tap_buffer $x $trunk_y $net]
        foreach iterm [dict get $lane_pins $label] {
          $iterm connect $tap_net
        }
        continue
      }
      foreach kind {registers gates} {
        if {![dict exists $sinks $clock,$label,$kind]} {
          continue
        }
        set tap_net [add_buffer clock_${clock}_${kind}_$label $trunk_tap_buffer $x $trunk_y $net]
        foreach iterm [dict get $sinks $clock,$label,$kind] {
          $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
      }
      if {[dict exists $sinks $clock,$label,large]} {
        foreach iterm [dict get $sinks $clock,$label,large] {
          set tap_net [add_buffer clock_${clock}_large_$large_taps $trunk_tap_buffer $x $trunk_y $net]
          $iterm connect $tap_net
          incr large_taps
        }
      }
    }
  }
  puts "trunk $trunk: $index repeaters, fed to x = [format %.1f $middle] um at y = [format %.3f $trunk_y] um"
}

# LARGE GATES
# A gate with more registers than clock_large_gate_registers hangs on a tap
# of its own, and its registers are cut along x into clusters of at most
# clock_cluster_registers, each behind a buffer at its centre. Behind the
# window's gate tree and with one tree below it, the multiplier's gate in
# ufr_eq_gen (307 registers over 84 um of the spine) reached its registers
# 120 ps after any other group and spread them over 88 ps, and every other
# group of the core clock was delayed to meet it. Each cluster is balanced
# as a group of its own.
set clusters {}
dict for {clock gates} $large_gates {
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
      }
    }
    set loads [lsort -real -index 1 $loads]
    set count [expr {int(ceil([llength $loads] / double($clock_cluster_registers)))}]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $loads] / $count}]
      set last [expr {($part + 1) * [llength $loads] / $count - 1}]
      set members [lrange $loads $first $last]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
      set name clock_${clock}_cluster_[dict size $clusters]
      set cluster_net [add_buffer $name $trunk_tap_buffer $x $y $gated_net]
      set pins {}
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $cluster_net
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      dict set clusters $name [list $clock [$cluster_net getName] $pins]
    }
    puts "large gate [$gate getName]: [llength $loads] registers in $count clusters"
  }
}

# LOCAL TREES
# The tree builder works below the taps and the gates only, so the trunks
# stay as placed. It looks the nets up by their plain names, so the list is
# joined without Tcl's quoting of escaped brackets.
set tree_nets $tap_nets
dict for {clock members} $groups {
  foreach name [dict keys $members] {
    lappend tree_nets [[[[$block findInst $name] findITerm GCLK] getNet] getName]
  }
}
dict for {name cluster} $clusters {
  lappend tree_nets [lindex $cluster 1]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# LONG TREE NETS
# The builder hung the ten leaf buffers of the multiplier's gated tree in
# ufr_eq_gen on one net across 84 um of the spine, whose far end then saw
# 107 ps of slew after global routing. A tree net whose loads spread over
# more than clock_net_span_um is cut in two halves along x. A builder's
# or split buffer is cloned, one copy at the centre of each half, so that
# the half keeps its depth in the tree. Buffered once more instead, as in R19, one
# net of a group was a level deeper than its siblings, which spread the
# group's registers by up to 65 ps. A gate, tap or cluster buffer keeps its
# single output and both halves get a buffer, and the trunks are left as
# placed.
proc clone_driver {driver part} {
  set block [ord::get_db_block]
  set name clock_clone_[incr ::clock_clones]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$clone findITerm Y] connect $net
  foreach load $part {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  return $clone
}

proc part_centre {part} {
  list [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
}

set ::clock_clones 0
set clock_root_names {^clock_(core_clk|fab_clk|lanes)_(registers|gates|large|cluster|tap)_}
set split 0
foreach round {1 2 3} {
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 5} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clock_*_trunk_* [$driver getName]]} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $clock_net_span_um} {
      lappend long_nets [list $driver $loads]
    }
  }
  foreach long_net $long_nets {
    lassign $long_net driver loads
    set loads [lsort -real -index 1 $loads]
    set half [expr {[llength $loads] / 2}]
    set parts [list [lrange $loads 0 $half-1] [lrange $loads $half end]]
    if {[string match BUF* [[$driver getMaster] getName]] && ![regexp $clock_root_names [$driver getName]]} {
      set clone [clone_driver $driver [lindex $parts 1]]
      foreach inst [list $driver $clone] part $parts {
        lassign [part_centre $part] x y
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
      }
      incr split
      continue
    }
    foreach part $parts {
      set pins [lmap load $part {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
      insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [part_centre $part] \
        -buffer_name clock_split -net_name clock_split_net
      [[lindex $part 0 0] getNet] setSigType CLOCK
      incr split
    }
  }
  if {![llength $long_nets]} {
    break
  }
}
puts "long tree nets: $split split, $::clock_clones of them by a cloned driver"

# TREE DRIVERS
# A tree buffer whose loads see more than the slew limit is upsized.
set upsized 0
foreach round {1 2} {
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit_ps} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $clock_upsize $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $clock_upsize $master]]
      incr upsized
    }
  }
}
puts "tree drivers upsized: $upsized"

# BALANCE
# Each window's registers and each gate's registers form a group, timed by
# the mean late arrival at the slow corner. Every group is delayed at its
# root to the latest group of its clock. Lane registers are clocked at the
# lane pin plus the lane's own mean arrival from its slow view. The lane
# columns are delayed to the latest, and then whichever of the core
# register trunk and the lane trunk is early is delayed at its root.
set handle [open $lane_views/ufr_lane_SS.latency]
regexp {late_ps ([-\d.]+)} [read $handle] -> lane_latency
close $handle

# Group roots and members, by clock: the register tap's input, or the
# gate's clock pin.
set roots {}
dict for {key pins} $window_registers {
  lassign [split $key ,] clock window
  dict set roots $clock tap_$window [list [get_pins clock_${clock}_registers_$window/A] $pins]
}
dict for {clock members} $groups {
  dict for {name group} $members {
    dict set roots $clock $name $group
  }
}
dict for {name cluster} $clusters {
  dict set roots [lindex $cluster 0] $name [list [get_pins $name/A] [lindex $cluster 2]]
}

# Each group is delayed by the whole steps nearest to its distance from the
# latest group of the first round, which stays the target, so that a group
# rounded past it does not raise the others in the next round.
estimate_parasitics -placement
set delays 0
set targets {}
foreach round {1 2 3 4} {
  set inserted 0
  dict for {clock members} $roots {
    set arrivals {}
    dict for {name member} $members {
      dict set arrivals $name [mean_late [lindex $member 1]]
    }
    if {![dict exists $targets $clock]} {
      dict set targets $clock [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set latest [dict get $targets $clock]
    dict for {name member} $members {
      set steps [expr {int(round(($latest - [dict get $arrivals $name]) / $trunk_delay_step_ps))}]
      set head [lindex $member 0]
      for {set step 0} {$step < $steps} {incr step} {
        set head [delay_ahead $head]
        incr inserted
      }
      dict set roots $clock $name [list $head [lindex $member 1]]
    }
  }
  estimate_parasitics -placement
  incr delays $inserted
  puts "balance round $round: $inserted delay buffers"
  if {!$inserted} {
    break
  }
}

# LEAF BALANCE
# Within a group the builder's leaf nets still reached their registers up
# to 45 ps apart. A leaf net of the top's registers whose mean arrival is
# more than half a step ahead of its clock's leaf target gets the nearest
# whole number of delay steps at its driver. The target is a high
# percentile of the leaf means, so the few latest leaves don't raise the
# rest.
estimate_parasitics -placement
set leaf_delays 0
foreach clock {core_clk fab_clk} {
  set leaves {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ufr_lane"} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set means {}
  dict for {net pins} $leaves {
    dict set means $net [mean_late $pins]
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($clock_leaf_percentile * ([llength $sorted] - 1))}]]
  dict for {net mean} $means {
    set steps [expr {int(round(($target - $mean) / $trunk_delay_step_ps))}]
    if {$steps <= 0} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set head [get_pins -of_objects $driver -filter "lib_pin_name == A || lib_pin_name == CLK"]
    for {set step 0} {$step < $steps} {incr step} {
      set head [delay_ahead $head]
      incr leaf_delays
    }
  }
  puts [format "leaf balance %s: %d leaves, target %.1f ps" $clock [dict size $means] $target]
}
puts "leaf balance: $leaf_delays delay buffers"
incr delays $leaf_delays
estimate_parasitics -placement

set columns [lsearch -all $column_xs *]
set latest [tcl::mathfunc::max {*}[lmap column $columns {column_arrival $column}]]
foreach round {1 2 3} {
  foreach column $columns {
    set head [get_pins clock_lanes_tap_$column/A]
    set steps [expr {int(round(($latest - [column_arrival $column]) / $trunk_delay_step_ps))}]
    for {set step 0} {$step < $steps} {incr step} {
      set head [delay_ahead $head]
      incr delays
    }
  }
  estimate_parasitics -placement
}

set lane_head [get_pins clock_lanes_trunk_0/A]
set register_head [get_pins clock_core_clk_trunk_0/A]
foreach round {1 2 3} {
  set lanes [expr {[tcl::mathop::+ {*}[lmap column $columns {column_arrival $column}]] / [llength $columns]}]
  set offset [expr {$lanes + $lane_latency - [register_arrival]}]
  set steps [expr {int(abs($offset) / $trunk_delay_step_ps)}]
  for {set step 0} {$step < $steps} {incr step} {
    if {$offset > 0} {
      set register_head [delay_ahead $register_head]
    } else {
      set lane_head [delay_ahead $lane_head]
    }
    incr delays
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set handle [open $out/reports/4_1_trunk.txt w]
foreach column $columns {
  puts $handle [format "lane_pin_ps column %d %.1f" $column [column_arrival $column]]
}
set lanes [expr {[tcl::mathop::+ {*}[lmap column $columns {column_arrival $column}]] / [llength $columns]}]
puts $handle [format "lane_latency_ps %.1f" $lane_latency]
puts $handle [format "lane_registers_ps %.1f" [expr {$lanes + $lane_latency}]]
puts $handle [format "top_registers_ps %.1f" [register_arrival]]
dict for {clock members} $roots {
  set arrivals [lsort -real [lmap {name member} $members {mean_late [lindex $member 1]}]]
  puts $handle [format "group_arrival_ps %s %.1f to %.1f (%d groups)" $clock [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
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
block_setup_margin
estimate_parasitics -placement
report_timing_summary $out/reports/4_1_tree_timing.txt

# SETUP REPAIR
# The functional case analysis stays, because a free scan enable would put
# every SE pin on a critical path from its port.
repair_design
repair_timing -setup -setup_margin $tree_setup_margin_ps -repair_tns 100

# HOLD REPAIR
repair_hold

# SETUP AFTER HOLD
# Hold buffers at a shared driver, such as a lane's acc_valid, also delay
# its setup-critical loads, so setup is repaired once more in func.
repair_timing -setup -setup_margin $tree_setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cells $out/reports/4_cts_cells.txt
report_timing_summary $out/reports/4_cts_timing.txt
report_clock_skew > $out/reports/4_cts_skew.txt
report_clock_latency -clock core_clk > $out/reports/4_cts_latency.txt

write_db $out/4_cts.odb

# LANE ENABLES
# lane_en goes from its station register to the lane's root clock gate. The
# view times the gate against the lane pin, one lane insertion ahead of the
# station register's clock. A path found by the timer is read at once,
# because the next search frees it.
set handle [open $out/reports/4_cts_lane_enable.txt w]
foreach cell [get_cells -filter "ref_name == ufr_lane"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == lane_en"]
  set setup_slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold_slack [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts $handle [format "lane_enable_ps %s setup %.1f hold %.1f" [get_full_name $cell] $setup_slack $hold_slack]
}
close $handle
puts [read [set handle [open $out/reports/4_cts_lane_enable.txt]]]
close $handle
