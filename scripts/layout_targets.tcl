set slvt_limit_pct 28.0
set channel_limit_um 10.0

# The lane core is sized for 56% from the synthesized netlist and rounded
# to whole rows and sites, which moves it by less than a tenth of a point.
# The clock tree, hold buffers and timing repair then add cells (2.6 points
# from placement to global routing), so the check accepts half a point
# below the target and four above it.
set utilization_target_pct 56.0
set utilization_below_pct 0.5
set utilization_above_pct 4.0

set path $::env(LAYOUT_DB)
if {![file readable $path]} {
  puts "cannot read $path"
  puts FAIL
  exit 1
}
read_db $path
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc report_target {name value passed text} {
  global failed
  puts "FIGURE $name $value"
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    set failed 1
  }
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(DECAP|FILLER)} [$master getName]]}]
}

# VT MIX
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "no standard cells in $path"
  puts FAIL
  exit 1
}
set slvt_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]
puts "FIGURE ${design}_standard_cells $cells"
report_target ${design}_slvt_pct $slvt_pct [expr {$slvt_pct <= $slvt_limit_pct}] \
  "SLVT cells $slvt_cells of $cells ($slvt_pct%, limit $slvt_limit_pct%)"

# LANE UTILIZATION
# Cells, taps and macros over the core, fill and decap left out.
if {$design eq "ufr_lane"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && [is_filler $master]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [format %.2f [expr {100.0 * $used / $core_area}]]
  set low [expr {$utilization_target_pct - $utilization_below_pct}]
  set high [expr {$utilization_target_pct + $utilization_above_pct}]
  report_target ufr_lane_utilization_pct $utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "lane utilization $utilization% (target $utilization_target_pct%, accepted $low to $high%)"
}

# CHANNELS
# Lanes that share a row edge stand side by side, and the channel is the
# gap to the next lane along the row.
if {$design eq "hopen_ufr"} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ufr_lane"} {
      continue
    }
    if {![$inst isPlaced]} {
      puts "lane [$inst getName] is not placed"
      set failed 1
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set widest 0.0
  set channels 0
  dict for {y lanes} $rows {
    set lanes [lsort -integer -index 0 $lanes]
    for {set i 1} {$i < [llength $lanes]} {incr i} {
      set gap [expr {double([lindex $lanes $i 0] - [lindex $lanes [expr {$i - 1}] 1]) / $dbu}]
      incr channels
      if {$gap > $widest} {
        set widest $gap
      }
    }
  }
  if {$channels == 0} {
    puts "no lane rows with two lanes found"
    puts "FAIL lane channels"
    set failed 1
  } else {
    set widest [format %.3f $widest]
    report_target hopen_ufr_channel_max_um $widest [expr {$widest <= $channel_limit_um}] \
      "widest of $channels channels $widest um (limit $channel_limit_um um)"
  }
}

# PIN SIDES
set die [$block getDieArea]
proc port_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

if {$design eq "ufr_lane"} {
  set rules {* south}
} else {
  set rules {s_axis_* west res_* east}
}
set checked 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      incr checked
      set found [port_side $bterm $die]
      if {$found ne $side} {
        incr misplaced
        if {$misplaced <= 10} {
          puts "port $name on [expr {[llength $found] ? $found : {no pin}}], expected $side"
        }
      }
      break
    }
  }
}
report_target ${design}_misplaced_ports $misplaced [expr {$checked > 0 && $misplaced == 0}] \
  "pin sides: $misplaced of $checked ports off their edge"

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
