set hold_pattern {^hold[0-9]}
set flop_pattern {^(SDF|DFF|DHL|DLL)}
set gate_pattern {^ICG}
set repeater_pattern {^(BUF|INV|HB)}

proc fail {message} {
  puts $message
  puts FAIL
  exit 1
}

# DESIGN
if {![info exists ::env(HOLD_DB)]} {
  fail "HOLD_DB names no database"
}
set path $::env(HOLD_DB)
if {![file readable $path] || [file extension $path] ne ".odb"} {
  fail "cannot read the database $path"
}
read_db $path
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT AND PIN GROUPS
# A port group follows the lane's interface tables, and an SRAM pin group
# the macro pin names of both fakeram views.
proc port_group {name} {
  regsub {\[.*} $name {} stem
  switch -- $stem {
    in_data - in_valid { return in_data }
    in_weight - in_weight_valid { return in_weight }
    cfg_start - cfg_coset { return config }
    rst_n - acc_drain { return control }
    lane_en { return lane_en }
    scan_en - test_mode { return test }
    scan_in { return scan_in }
  }
  return $stem
}

proc sram_group {pin} {
  regsub {\[.*} $pin {} stem
  switch -- $stem {
    addr_in - raddr_in - waddr_in { return address }
    wd_in - wdata_in - wmask_in { return data }
    ce_in - we_in - ren_in - wen_in { return enable }
  }
  return $stem
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp $::repeater_pattern [$master getName]]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# STARTPOINT
# The driver of a chain is found backward through buffers and inverters. A
# gate with more than one input ends the walk as logic.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [port_group [$bterm getName]]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return [list sram [$driver getName]]
    }
    if {[regexp $::flop_pattern [$master getName]]} {
      return [list flop {}]
    }
    if {![is_repeater $driver]} {
      return [list logic {}]
    }
    set net [input_net $driver]
  }
  return [list none {}]
}

# ENDPOINTS
# Every pin that a net finally feeds, forward through buffers, inverters and
# further hold buffers, and on through logic gates to the next register or
# SRAM pin. An endpoint behind a gate is marked so. Nets are remembered,
# because chains share their tails and the cones behind gates overlap.
proc endpoints_of {net} {
  global endpoint_memo
  set key [$net getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set endpoint_memo($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list output {} {} direct]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list sram [$inst getName] [sram_group $pin] direct]
    } elseif {[regexp $::flop_pattern [$master getName]]} {
      lappend found [list flop $pin {} direct]
    } elseif {[regexp $::gate_pattern [$master getName]]} {
      lappend found [list gate $pin {} direct]
    } else {
      set repeater [is_repeater $inst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach endpoint [endpoints_of [$output getNet]] {
          if {!$repeater} {
            lset endpoint 3 logic
          }
          lappend found $endpoint
        }
      }
    }
  }
  set endpoint_memo($key) [lsort -unique $found]
  return $endpoint_memo($key)
}

# CLASSES
# A flop pin takes its class from the chain's driver: SI from a scan_in port
# is a chain head, and D from a port is counted by port group.
proc endpoint_class {endpoint source} {
  lassign $endpoint kind detail group
  lassign $source source_kind source_group
  switch -- $kind {
    sram { return "SRAM $detail $group" }
    output { return "output port" }
    gate { return "clock gate $detail" }
  }
  if {$detail eq "SI"} {
    if {$source_kind eq "port" && $source_group eq "scan_in"} {
      return "SI, chain head"
    }
    return "SI, inside a chain"
  }
  if {$detail eq "D"} {
    if {$source_kind eq "port"} {
      return "D from port $source_group"
    }
    return "D, other"
  }
  return "flop $detail"
}

proc add {table class area} {
  upvar $table counts
  if {![dict exists $counts $class]} {
    dict set counts $class {0 0.0}
  }
  lassign [dict get $counts $class] count sum
  dict set counts $class [list [incr count] [expr {$sum + $area}]]
}

proc report {title counts} {
  puts $title
  set total 0
  set area 0.0
  foreach class [lsort [dict keys $counts]] {
    lassign [dict get $counts $class] count sum
    puts [format "  %-40s %6d %9.3f um2" $class $count $sum]
    incr total $count
    set area [expr {$area + $sum}]
  }
  puts [format "  %-40s %6d %9.3f um2" total $total $area]
  return $total
}

# HOLD BUFFERS
# HOLD_LIST, where set, names a file that takes each buffer with its class.
set listing ""
if {[info exists ::env(HOLD_LIST)]} {
  set listing [open $::env(HOLD_LIST) w]
}
set buffers 0
set buffer_area 0.0
set by_endpoint {}
set by_source {}
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr buffers
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set buffer_area [expr {$buffer_area + $area}]
  if {![is_repeater $inst]} {
    fail "[$inst getName] is a [$master getName], not a buffer"
  }
  set source [source_of [input_net $inst]]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  # A buffer that feeds a pin directly and others behind gates is there for
  # the direct pin, whose path is the shorter, so it takes that class alone.
  set direct {}
  set behind {}
  if {$output ne "NULL"} {
    foreach endpoint [endpoints_of $output] {
      if {[lindex $endpoint 3] eq "direct"} {
        lappend direct [endpoint_class $endpoint $source]
      } else {
        lappend behind "[endpoint_class $endpoint $source], behind logic"
      }
    }
  }
  set classes [lsort -unique [expr {[llength $direct] ? $direct : $behind}]]
  if {[llength $classes] == 0} {
    set class unloaded
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class "several: [join $classes {; }]"
  }
  lassign $source source_kind source_detail
  set driver [string trim "$source_kind $source_detail"]
  add by_endpoint $class $area
  add by_source $driver $area
  if {$listing ne ""} {
    puts $listing "[$inst getName]\t$class\t$driver"
  }
}
if {$listing ne ""} {
  close $listing
}

# TOTALS
if {$buffers == 0} {
  fail "no hold buffers in $path"
}
set endpoint_total [report "hold buffers by endpoint" $by_endpoint]
set source_total [report "hold buffers by chain driver" $by_source]
puts "FIGURE hold_buffers $buffers"
puts [format "FIGURE hold_buffer_area_um2 %.3f" $buffer_area]
if {$endpoint_total != $buffers || $source_total != $buffers} {
  fail "classes add up to $endpoint_total and $source_total buffers, against $buffers hold buffers"
}
puts PASS
