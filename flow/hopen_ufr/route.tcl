# ROUTING SETTINGS
# Every signal layer keeps the platform's quarter of its tracks in reserve
# for the detailed router.
set route_adjustment 0.25
set route_min_slack_ps -30
set slew_margin_pct 30
set cap_margin_pct 15

# LONG WIRES
# The longest wire that repair_design leaves at global route, with the test
# controls free (global_route.tcl).
set max_wire_length_um 150

# ELECTRICAL ENTRY CHECK
# Reads the global route stage's report_check_types -violators report and
# fails on a missing report, on any violated limit, or on a line that it
# cannot read. Returns the number of report lines read.
proc electrical_entry_check {report} {
  if {![file exists $report]} {
    error "electrical report $report is missing"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set violated {}
  set read 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    incr read
    if {[string match "*VIOLATED*" $line]} {
      lappend violated $line
    } elseif {![regexp {^(max slew|max capacitance|max fanout|Pin\s+Limit|Net\s+Limit|-+)} $line]} {
      error "electrical report $report: unread line '$line'"
    }
  }
  if {[llength $violated]} {
    error "global route leaves [llength $violated] electrical violations ([join $violated {; }]), see $report"
  }
  return $read
}

source $::env(FLOW_DIR)/common/fill.tcl

# LANE KEEP-OUT
# A lane pin reaches 0.2 um into the lane, so a signal shape on the lane's
# own layers deeper than this inside a lane is a route through it.
set lane_layers {M1 M2 M3 M4 M5 M6}
set lane_keepout_um 0.25
