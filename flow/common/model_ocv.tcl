# write_timing_model leaves the session's derates out of every arc. Its check
# arcs fold the block's own data delay and clock insertion, which no derate
# of the parent reaches, so the derates are put back into them here. Each
# input is timed from a zero input delay at the clock edge, once derated and
# once plain, and the difference of the two requirements is added to the
# input's setup and hold values. The clock-to-output arcs stay plain cell
# arcs, which take the parent's own cell derate.

proc input_requirements {arcs} {
  set found {}
  dict for {port clocks} $arcs {
    set object [get_ports $port]
    dict for {related clock} $clocks {
      set period [get_property [get_clocks $clock] period]
      set_input_delay 0 -clock $clock $object
      foreach edge {rise fall} {
        # A later search frees the path ends of an earlier one, so each slack
        # is read at once.
        foreach {check side} {setup max hold min} {
          set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -${edge}_from $object -to [get_clocks $clock]] 0]
          if {$end eq ""} {
            error "$port: no timed $edge path to $clock for its $check arc"
          }
          set slack [get_property $end slack]
          dict set found $port $related $check $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
      }
      unset_input_delay -clock $clock $object
    }
  }
  return $found
}

# Returns, for each input and clock of its check arcs in the model, the
# derate's share of its setup and hold requirement. The session's derates are cleared on the
# way, so this runs after everything else that needs them.
proc check_arc_derates {lib_file} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_name $clock]
    }
  }
  set arcs {}
  set pin ""
  set related ""
  set handle [open $lib_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*"?(setup_rising|hold_rising)"?\s*;} $line]} {
      if {![dict exists $clocks $related]} {
        error "$pin: its check arc is related to '$related', which is no clock source"
      }
      dict set arcs $pin $related [dict get $clocks $related]
    }
  }
  close $handle
  if {[dict size $arcs] == 0} {
    error "$lib_file has no setup or hold arc"
  }

  set derated [input_requirements $arcs]
  unset_timing_derate
  set plain [input_requirements $arcs]

  set deltas {}
  dict for {port clocks} $arcs {
    foreach related [dict keys $clocks] {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          set delta [expr {[dict get $derated $port $related $check $edge] - [dict get $plain $port $related $check $edge]}]
          if {$delta < -0.001} {
            error "$port: the derated $check requirement ($edge, $related) is [format %.2f $delta] ps below the plain one"
          }
          dict set deltas $port $related $check $edge $delta
        }
      }
    }
  }
  return $deltas
}

# Adds each delta to its arc's values in the Liberty file. Every setup and
# hold arc of the file must take one.
proc add_check_derates {lib_file deltas} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set related ""
  set check ""
  set edge ""
  set changed 0
  set largest {setup 0.0 hold 0.0}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set check ""
      set related ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*"?(setup|hold)_rising"?\s*;} $line -> name]} {
      set check $name
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\s*\(} $line -> name]} {
      set edge $name
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      if {![dict exists $deltas $pin $related $check $edge]} {
        error "$pin: no derate for its $check arc ($edge, related to '$related')"
      }
      set delta [dict get $deltas $pin $related $check $edge]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        set numbers {}
        foreach item [split [string map {" " ""} [string trim $row "\""]] ","] {
          if {![string is double -strict $item]} {
            error "$pin: \"$item\" in a $check table is not a number"
          }
          lappend numbers [format %.5f [expr {$item + $delta}]]
        }
        lappend rows "\"[join $numbers ,]\""
      }
      lset lines $index "$head[join $rows {, }]$tail"
      dict set largest $check [expr {max([dict get $largest $check], $delta)}]
      incr changed
      set edge ""
    } elseif {$check ne "" && $edge ne "" && [regexp {^\s*values\s*\(} $line]} {
      error "$pin: a $check table spans several lines, which is not rewritten"
    }
  }
  set expected 0
  dict for {port clocks} $deltas {
    dict for {related checks} $clocks {
      dict for {check edges} $checks {
        incr expected [dict size $edges]
      }
    }
  }
  if {$changed != $expected} {
    error "$lib_file: $changed check tables derated, $expected expected"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts [format "CHECK_DERATES %d tables, largest setup %.2f ps, hold %.2f ps" $changed \
    [dict get $largest setup] [dict get $largest hold]]
}
