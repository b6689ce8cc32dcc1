set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/platform.tcl

# NETLIST
# The hand-off netlist is linked against the corner's cells alone, without
# the layout database, so that a missing or unknown cell stops here.
foreach lib [concat [platform_libs $corner $vt_flavours] $macro_libs $block_libs] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# The linker keeps a cell that no library has as an empty box, so every
# instance must have a timing model.
set handle [open $::env(HANDOFF_INSTANCES) w]
set unknown {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {[get_lib_cells -quiet */$cell] eq ""} {
    lappend unknown "[get_full_name $instance] ($cell)"
  }
  puts $handle "[get_full_name $instance] $cell"
}
close $handle
if {[llength $unknown]} {
  error "NETLIST [llength $unknown] instances without a timing model: [lrange $unknown 0 9]"
}
puts "NETLIST linked, [llength [get_cells *]] instances"
if {[info exists ::env(HANDOFF_NETLIST_ONLY)]} {
  exit
}

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The model's own conditions: the functional SDC without driving cells,
# scan enable and test mode free, no output load and ideal clock slew. The
# port delays go too, since each port is timed below from the clock edge.
# The models leave out clock uncertainty and path exceptions (the reset
# pins' 900 ps bound among them), which the parent applies itself, so they
# go as well. The OCV derates stay, as in the models' check and clock tree
# arcs. A clock-to-output arc is a plain cell arc, which the parent derates
# like its other cells, so it is compared at the SDC's late derate. The
# SDC's output loads are never set, because a load set before the
# parasitics are read stays in the port net's reduced parasitics after
# set_load 0.
set dropped {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty
  set_false_path set_max_delay set_min_delay set_multicycle_path}
set kept {}
set late_derates {}
foreach line [split [exec cat $::env(HANDOFF_SDC)] "\n"] {
  if {[lindex [regexp -inline {^\s*(\w+)} $line] 1] ni $dropped} {
    lappend kept $line
  }
  if {[regexp {^\s*set_timing_derate\s+-late\s+(\S+)\s+-(cell|net)_delay\s*$} $line -> value kind]} {
    dict set late_derates $kind $value
  }
}
if {[dict size $late_derates] != 2 || [dict get $late_derates cell] != [dict get $late_derates net]} {
  error "the SDC's late cell and net derates are not one value: $late_derates"
}
set check_sdc $::env(HANDOFF_WORK)/check_$corner.sdc
set handle [open $check_sdc w]
puts $handle [join $kept "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
set_load 0 [all_outputs]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition 0 [get_ports [get_full_name $source]]
  }
}

# ARCS
# Each line of the job list names a port, the clock of its arc and, for an
# output, the parent's load at one table point. Setup is the part of the
# period that the path from the port takes, from a zero input delay at the
# clock edge, and an output's delay is its arrival after that edge. A clock
# pin's earliest and latest insertion is read from report_clock_latency,
# which counts a block's own clock tree path into its sinks.
#
# STA folds a port's load into the net's reduced parasitics when it first
# times the net and afterwards takes the larger of that and a new set_load,
# so a parent's load alone would replace the block's own wire. Each output
# is therefore loaded with the parent's load plus the net's own capacitance
# at no load, and that total is checked and written beside the arrival.
set jobs {}
set handle [open $::env(HANDOFF_JOBS)]
while {[gets $handle line] >= 0} {
  lappend jobs $line
}
close $handle

proc worst {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc net_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 6 $port
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)} $text -> total]} {
    error "no total capacitance for the net of $port"
  }
  return $total
}

set results [open $::env(HANDOFF_RESULTS) w]
puts $results "# late_derate [dict get $late_derates cell]"
foreach job $jobs {
  lassign $job kind port clock load
  set port_object [get_ports $port]
  set values {}
  if {$clock ne "-"} {
    set clock_object [get_clocks $clock]
    set period [get_property $clock_object period]
  }
  if {$kind in {tree_min tree_max}} {
    set clock_object {}
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $port} {
          lappend clock_object $candidate
        }
      }
    }
    if {[llength $clock_object] != 1} {
      error "[llength $clock_object] clocks are defined on $port"
    }
    sta::redirect_string_begin
    report_clock_latency -clock $clock_object -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    set latency {}
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        if {$from ne $to} {
          error "$port: the clock reaches a sink inverted ($from -> $to)"
        }
        set section $from
      } elseif {$section ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
        dict set latency $section [expr {$kind eq "tree_min" ? $early : $late}]
        set section ""
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $latency $edge] || ![string is double -strict [dict get $latency $edge]]} {
        error "no $edge latency for $port in:\n$text"
      }
      lappend values [format %.3f [dict get $latency $edge]]
    }
    lappend values -
  } elseif {$kind eq "setup"} {
    set_input_delay 0 -clock $clock_object $port_object
    foreach edge {rise fall} {
      set end [worst -${edge}_from $port_object -to $clock_object]
      if {$end eq ""} {
        lappend values none
      } else {
        lappend values [format %.3f [expr {$period - [get_property $end slack]}]]
      }
    }
    unset_input_delay -clock $clock_object $port_object
    lappend values -
  } else {
    set_output_delay 0 -clock $clock_object $port_object
    set own [net_capacitance $port]
    set_load [expr {$load + $own}] $port_object
    foreach edge {rise fall} {
      set end [worst -from $clock_object -${edge}_to $port_object]
      if {$end eq ""} {
        lappend values none
      } else {
        set last [lindex [get_property $end points] end]
        lappend values [format %.3f [get_property $last arrival]]
      }
    }
    set total [net_capacitance $port]
    if {abs($total - $load - $own) > 0.001} {
      error "$port: $total fF on the net with $load fF set beside its own $own fF"
    }
    lappend values [format %.4f $total]
    set_load 0 $port_object
    unset_output_delay -clock $clock_object $port_object
  }
  puts $results "$job $values"
}
close $results
puts "TIMING [llength $jobs] arcs measured"
