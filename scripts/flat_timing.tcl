set project $::env(PROJECT_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set failed 0

proc fail_input {text} {
  puts $text
  puts FAIL
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail_input "cannot read $path"
  }
  return $path
}

if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail_input "unknown corner $corner or mode $mode"
}

# NETLISTS AND PARASITICS
# Each level's final netlist and extracted parasitics come from its own
# sign-off output. FLAT_PARASITICS=none times the netlists without wires
# and with ideal clocks, which serves only while no layout is final.
# FLAT_CLOCKS=propagated then still propagates the clocks through the
# netlists' own trees.
set lane_out [expr {[info exists ::env(FLAT_LANE_OUT)] ? $::env(FLAT_LANE_OUT) : "$project/build/scripts/signoff/ufr_lane"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "$project/build/scripts/signoff/hopen_ufr"}]
set lane_netlist [expr {[info exists ::env(FLAT_LANE_NETLIST)] ? $::env(FLAT_LANE_NETLIST) : "$lane_out/layout/final.v"}]
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$top_out/layout/final.v"}]
set with_parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
set propagated [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) eq "propagated" : $with_parasitics}]
set lane_spef $lane_out/parasitics/$corner.spef
set top_spef $top_out/parasitics/$corner.spef

# LIBERTY
set lib_cache [expr {[info exists ::env(LIB_CACHE)] ? $::env(LIB_CACHE) : "$project/build/flow/lib"}]
set libs [glob -nocomplain $lib_cache/asap7sc7p5t_*_${corner}_nldm_*.lib]
if {[llength $libs] != 15} {
  fail_input "expected 15 Liberty files for $corner in $lib_cache, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty [readable $macro_dir/$macro.lib]
}

# DESIGN
read_verilog [readable $lane_netlist]
read_verilog [readable $top_netlist]
if {![link_design hopen_ufr]} {
  fail_input "hopen_ufr does not link"
}
set lanes [get_cells -filter "ref_name == ufr_lane" *]
if {[llength $lanes] == 0} {
  fail_input "no ufr_lane instance in $top_netlist"
}
puts "FIGURE flat_lanes [llength $lanes]"

# PARASITICS
# The SDC measures clock arrivals as it is read, so the parasitics go in
# first, as in each level's own sign-off. A read_spef without -path drops
# every annotation read before it, so the top's goes first and is not
# read again.
if {$with_parasitics} {
  read_spef [readable $top_spef]
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [readable $lane_spef]
  }
} else {
  puts "note: no parasitics"
}
if {!$propagated} {
  puts "note: clocks ideal"
}

# CONSTRAINTS
# The clocks are propagated through the built trees, and port delays count
# from their mean arrival, as in each level's own sign-off.
set ::clock_tree_built $propagated
set lane_names {}
foreach lane $lanes {
  dict set lane_names [get_full_name $lane] 1
}

proc in_lane {object} {
  set name [get_full_name $object]
  return [dict exists $::lane_names [string range $name 0 [string first / $name]-1]]
}

# The SDC counts every port budget from the register nearest the mean
# clock arrival over all_registers. The top's own sign-off sees each lane
# as a macro and leaves it out of that mean, so the lanes' registers are
# hidden from all_registers while the SDC is read. FLAT_REFERENCE=all
# keeps them in.
set reference_registers [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : "top"}]
if {$reference_registers ni {top all}} {
  fail_input "unknown FLAT_REFERENCE $reference_registers"
}
if {$reference_registers eq "top"} {
  rename ::sta::all_registers ::sta::all_registers_with_lanes
  proc ::sta::all_registers {args} {
    lmap object [all_registers_with_lanes {*}$args] {
      if {[::in_lane $object]} continue
      set object
    }
  }
}

set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project/constraints/hopen_ufr.$mode.sdc"}]
read_sdc [readable $sdc]

if {$reference_registers eq "top"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_with_lanes ::sta::all_registers
}

# The SRAM views carry a typical corner only, so their own delays are
# derated by 10% each way, as in the lane's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# CONSTRAINTS AS READ
set effective [file tempfile effective_path]
close $effective
write_sdc -no_timestamp $effective_path
set effective [open $effective_path]
set constraint_lines [split [read $effective] \n]
close $effective
file delete $effective_path

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FIGURE flat_setup_wns_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_wns_%s_%s_ps %.1f" $mode $corner $hold]
if {$setup < 0 || $hold < 0} {
  set failed 1
}

# The latest or earliest arrival of the clock's rising edge at a pin, or
# an empty string where no clock arrives.
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# PORT BUDGET REFERENCE
# Each clock's port budgets must count from one register of the top, the
# one that the top's own sign-off picks: the register nearest the mean
# arrival over the top's own registers. Arrivals are taken midway between
# early and late, as the SDC measures them.
proc midway {pin} {
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set references {}
foreach line $constraint_lines {
  if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
    set pin ""
    regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin
    dict set references $clock $pin 1
  }
}
if {$propagated} {
  dict for {clock pins} $references {
    if {[dict size $pins] != 1 || [dict exists $pins ""]} {
      puts "port budgets on $clock count from [dict size $pins] references: [join [lmap pin [dict keys $pins] { expr {$pin eq "" ? "the clock edge" : $pin} }] {, }]"
      set failed 1
      continue
    }
    set pin [get_pins [dict keys $pins]]
    set arrival [midway $pin]
    if {$arrival eq ""} {
      puts "no clock arrives at the reference [get_full_name $pin] of $clock"
      set failed 1
      continue
    }
    set arrivals {}
    foreach register [all_registers -clock_pins -edge_triggered -clock $clock] {
      if {[in_lane $register]} continue
      set time [midway $register]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set nearest [tcl::mathfunc::min {*}[lmap time $arrivals { expr {abs($time - $mean)} }]]
    puts [format "reference %s %s %.1f ps, mean over the top's %d registers %.1f ps" \
      $clock [get_full_name $pin] $arrival [llength $arrivals] $mean]
    puts [format "FIGURE flat_reference_%s_%s_%s_ps %.1f" $clock $mode $corner $arrival]
    if {[in_lane $pin]} {
      puts "reference of $clock is a lane register, not one of the top's"
      set failed 1
    } elseif {abs($arrival - $mean) > $nearest + 0.05} {
      puts [format "reference of %s is %.1f ps off the mean, where the nearest register of the top is %.1f ps off" \
        $clock [expr {abs($arrival - $mean)}] $nearest]
      set failed 1
    }
  }
}

# LANE ENABLE
# Each lane_en runs from its station register to the lane's root clock
# gate, whose clock arrives one lane insertion delay ahead of the lane's
# registers. Only the flat view times both sides of that race.
if {$mode eq "func"} {
  set worst ""
  foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/lane_en]
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} {
      puts "no timed path through [get_full_name $pin]"
      set failed 1
      continue
    }
    set slack [get_property $path slack]
    puts [format "lane_en %s to %s: %.1f ps" [get_full_name $lane] [get_full_name [get_property $path endpoint]] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts [format "FIGURE flat_lane_enable_slack_%s_ps %.1f" $corner $worst]
    if {$worst < 0} {
      set failed 1
    }
  }
}

# CLOCK INSERTION
# Late arrivals of the core clock's rising edge at the clock pins of the
# edge-triggered registers, which leaves the clock gates out. The spread is
# taken on arrivals midway between early and late, as sign-off's skew figure
# and the SDC's reference are, since the late arrivals carry the 5% derate on
# the whole insertion. The late spread is printed beside it.
proc insertion {label arrivals} {
  global mode corner
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] minimum first
  lassign [lindex $sorted end] maximum last
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
  set late_spread [expr {$maximum - $minimum}]
  set midway [lsort -real [lmap item $arrivals { lindex $item 2 }]]
  set spread [expr {[lindex $midway end] - [lindex $midway 0]}]
  puts [format "core_clk at %s: %d pins, mean %.1f, min %.1f at %s, max %.1f at %s, spread %.1f ps midway, %.1f ps late" \
    $label [llength $arrivals] $mean $minimum $first $maximum $last $spread $late_spread]
  foreach {name value} [list insertion_mean $mean insertion_min $minimum insertion_max $maximum spread $spread spread_late $late_spread] {
    puts [format "FIGURE flat_clock_%s_%s_%s_%s_ps %.1f" [lindex $label 0] $name $mode $corner $value]
  }
  return $spread
}

if {$propagated} {
  set top_arrivals {}
  set lane_arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    set arrival [clock_arrival $pin max]
    set middle [midway $pin]
    if {$arrival eq "" || $middle eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[in_lane $pin]} {
      lappend lane_arrivals [list $arrival [get_full_name $pin] $middle]
    } else {
      lappend top_arrivals [list $arrival [get_full_name $pin] $middle]
    }
  }
  if {[llength $unclocked]} {
    puts "note: [llength $unclocked] registers on core_clk see no clock edge, among them [lindex $unclocked 0]"
  }
  if {![llength $top_arrivals] || ![llength $lane_arrivals]} {
    puts "no clocked register on core_clk at the top or in the lanes"
    set failed 1
  } else {
    set top_spread [insertion "top registers" $top_arrivals]
    insertion "lane registers" $lane_arrivals
    insertion "all registers" [concat $top_arrivals $lane_arrivals]

    # The top's tree must hold the skew over its own core registers to 50 ps at SS.
    set core_spread_limit_ps 50
    if {$mode eq "func" && $corner eq "SS" && $top_spread > $core_spread_limit_ps} {
      puts [format "core_clk spread over the top's registers %.1f ps is over %d ps" $top_spread $core_spread_limit_ps]
      set failed 1
    }
  }
}

# CLOCK SLEW
set slew_limits {}
foreach line $constraint_lines {
  if {[regexp {^set_max_transition( -clock_path)?( -data_path)?(?: -rise| -fall)? ([-0-9.e]+) \[get_clocks \{([^\}]*)\}\]} $line -> clock_path data_path limit clock]} {
    if {$data_path ne "" && $clock_path eq ""} continue
    if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $limit
    }
  }
}
if {![dict size $slew_limits]} {
  puts "clock slew: the SDC sets no slew limit on clock paths, so the clock tree's slew is not checked"
}
dict for {clock limit} $slew_limits {
  set pending [get_property [get_clocks $clock] sources]
  set seen {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pending {
    dict set seen [get_full_name $pin] 1
  }
  for {set at 0} {$at < [llength $pending]} {incr at} {
    set pin [lindex $pending $at]
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next] && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend pending $next
        }
      }
      $edges finish
    }
  }
  puts [format "clock slew %s: %d tree pins, worst %.1f ps at %s, limit %.1f ps" $clock [dict size $seen] $worst_slew $worst_pin $limit]
  puts [format "FIGURE flat_clock_slew_max_%s_%s_%s_ps %.1f" $clock $mode $corner $worst_slew]
  if {$worst_slew > $limit} {
    puts "clock slew of $clock over its limit at $worst_pin"
    set failed 1
  }
}

# PATHS
if {[info exists ::env(FLAT_REPORT)]} {
  report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_REPORT)
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
