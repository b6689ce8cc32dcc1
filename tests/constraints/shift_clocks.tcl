set input_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/common/open.tcl

# SHIFT CONSTRAINTS
foreach sdc [split $::env(CHECK_SDC) ,] {
  read_sdc $sdc
}
estimate_parasitics -placement

# Every register must see the clock in shift, and every chain link must be
# timed. A clock gate whose test enable is held at 1 passes no clock edge in
# OpenSTA, which leaves the registers behind it without either. The SRAMs
# are not clocked while the chains shift.
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    continue
  }
  incr registers
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "SHIFT_CLOCKS [llength $unclocked] of $registers register clock pins without a clock [lrange $unclocked 0 3]"

set links 0
set untimed {}
foreach pin [get_pins -hierarchical */SI] {
  incr links
  set end [lindex [find_timing_paths -path_delay min -to $pin -unconstrained] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    lappend untimed [get_full_name $pin]
  }
}
puts "SHIFT_LINKS [llength $untimed] of $links chain links untimed for hold [lrange $untimed 0 3]"

if {$registers == 0 || $links == 0} {
  puts "SHIFT_CHECK FAIL no registers or no chain links found"
} elseif {[llength $unclocked] || [llength $untimed]} {
  puts "SHIFT_CHECK FAIL"
} else {
  puts "SHIFT_CHECK PASS"
}
