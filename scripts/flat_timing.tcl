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
set lane_out [expr {[info exists ::env(FLAT_LANE_OUT)] ? $::env(FLAT_LANE_OUT) : "$project/build/scripts/signoff/ufr_lane"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "$project/build/scripts/signoff/hopen_ufr"}]
set lane_netlist [expr {[info exists ::env(FLAT_LANE_NETLIST)] ? $::env(FLAT_LANE_NETLIST) : "$lane_out/layout/final.v"}]
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$top_out/layout/final.v"}]
set with_parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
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

# CONSTRAINTS
# The clocks are propagated through the built trees, and port delays count
# from their mean arrival, as in each level's own sign-off.
set ::clock_tree_built $with_parasitics
read_sdc [readable $project/constraints/hopen_ufr.$mode.sdc]

# The SRAM views carry a typical corner only, so their own delays are
# derated by 10% each way, as in the lane's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# OpenSTA passes no clock edge through a gate whose SE pin is held at 1,
# which leaves every register unclocked in shift. The test enable is
# therefore freed in shift and timed as data.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# PARASITICS
if {$with_parasitics} {
  read_spef [readable $top_spef]
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [readable $lane_spef]
  }
} else {
  puts "note: no parasitics, clocks ideal"
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FIGURE flat_setup_wns_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_wns_%s_%s_ps %.1f" $mode $corner $hold]
if {$setup < 0 || $hold < 0} {
  set failed 1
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
