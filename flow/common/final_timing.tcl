set input_db $::env(TIMING_DB)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/common/open.tcl
set clock_enable_ports {}
source $::env(FLOW_DIR)/$design/clock.tcl
set report $::env(TIMING_REPORT)

# PARASITICS
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# CONSTRAINTS
# One corner and one mode a session, as sign-off reads them. The SDC comes
# after the parasitics, because its port delays take their reference
# register from the clock arrival at the time of reading, and it is read
# once only, because an input delay with a reference pin can't be replaced.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $sdc_func
} else {
  read_sdc $sdc_shift
}
source $::env(FLOW_DIR)/common/signoff_sdc.tcl

# SLACK
set handle [open $report w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "parasitics [file tail $parasitics]"
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# REGISTER PATHS
foreach {side name} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -from [all_registers -clock_pins]] 0]
  puts $handle [format "register_%s_wns_ps %.1f" $name [get_property $path slack]]
}

# CLOCK ARRIVAL AT THE REGISTERS
# The latency of a register is the middle of its early and late arrival.
# Each clock is summed apart, and registers on port paths are compared with
# the mean of their own clock's registers. Hardened blocks and SRAMs count
# only through their own views.
set block [ord::get_db_block]
set latency {}
set register_clock {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master getName] in $macro_names || [$master isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    dict set latency $clock_name [get_full_name $pin] [expr {($early + $late) / 2.0}]
    dict set register_clock [get_full_name $pin] $clock_name
  }
}
set mean {}
dict for {clock_name pins} $latency {
  set values [dict values $pins]
  dict set mean $clock_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "clock_latency_min_ps %s %.1f" $clock_name [tcl::mathfunc::min {*}$values]]
  puts $handle [format "clock_latency_mean_ps %s %.1f" $clock_name [dict get $mean $clock_name]]
  puts $handle [format "clock_latency_max_ps %s %.1f" $clock_name [tcl::mathfunc::max {*}$values]]
  puts $handle [format "clock_skew_ps %s %.1f" $clock_name [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

set port_registers [port_registers $test_ports]
set worst_offset 0.0
set worst_register ""
foreach cell $port_registers {
  set name [get_full_name [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"]]
  if {![dict exists $register_clock $name]} {
    continue
  }
  set clock_name [dict get $register_clock $name]
  set offset [expr {abs([dict get $latency $clock_name $name] - [dict get $mean $clock_name])}]
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_register "$name ($clock_name)"
  }
}
puts $handle [format "port_register_offset_ps %.1f %s" $worst_offset $worst_register]

# CLOCK SLEW
# Every pin of each tree is read, from the clock port through buffers and
# gates to the register, SRAM and block clock pins.
set pending {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set seen {}
set worst_slew 0.0
set worst_pin ""
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts $handle [format "clock_slew_max_ps %.1f %s" $worst_slew $worst_pin]

# CLOCK ENABLES
foreach port $clock_enable_ports {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  puts $handle [format "enable_slack_ps %s %.1f" $port [get_property $path slack]]
}
close $handle

# PATHS
set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths
foreach port $clock_enable_ports {
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1 >> $paths
}
puts [read [set handle [open $report]]]
close $handle
