set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set timing_corners [list $corner]
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/platform.tcl
set out_dir $::env(HANDOFF_DIR)

# DATABASE
read_db $::env(HANDOFF_DB)

# LIBERTY
# One corner a session, so that every arc of the model comes from that
# corner alone. The top reads the lane's view of the same corner.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [platform_libs $corner $vt_flavours] $macro_libs $block_libs] {
  read_liberty $lib
}

# CONSTRAINTS
# The functional SDC as sign-off reads it, less its driving cells, which the
# model would otherwise fold into every arc from an input. The parent's own
# driver is added there instead. The output loads go too, because a load set
# before the parasitics are read stays in the port net's reduced parasitics
# after set_load 0, and the port's own capacitance is read from them below.
# write_timing_model sets its own port delays and ignores path exceptions,
# and the OCV step below times each input from the clock edge under the
# model's conditions, so port delays and exceptions go as well.
set dropped {set_driving_cell set_load set_input_delay set_output_delay set_false_path set_max_delay
  set_min_delay set_multicycle_path}
set sdc_text [exec cat $::env(HANDOFF_SDC)]
set model_sdc $out_dir/logs/$level/model_$corner_tag.sdc
set kept {}
foreach line [split $sdc_text "\n"] {
  if {[lindex [regexp -inline {^\s*(\w+)} $line] 1] ni $dropped} {
    lappend kept $line
  }
}
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
if {[regexp "\\m([join $dropped |])\\M" [join [lsearch -all -inline -not -regexp $kept {^\s*#}] "\n"]]} {
  error "$model_sdc still holds one of $dropped"
}

set ::clock_tree_built 1
read_sdc $model_sdc

# One model serves both modes, so scan enable and test mode stay free and
# the shift arcs through the scan pins are kept.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}

# The model adds an output's set_load to every point of its delay table,
# and a clock's input slew to every arc, so both are cleared.
set_load 0 [all_outputs]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition 0 [get_ports [get_full_name $source]]
  }
}

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
set lib_file $out_dir/${level}_$corner_tag.lib
write_timing_model -library_name ${level}_$corner_tag -cell_name $level $lib_file

# CLOCK TREE ARCS
# write_timing_model picks the earliest and latest sink with a block's own
# clock tree path counted, but writes only the arrival at that block's clock
# pin, which put the top's maximum below its minimum. Both arcs are written
# again from every sink's derated arrival, with a block's sinks taken as its
# clock pin plus its own arc, which its view derates already.
proc tree_arc_lines {lines} {
  set found {}
  set cell ""
  set pin ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> name]} {
      set edge [expr {$name eq "cell_rise" ? "rise" : "fall"}]
    } elseif {$edge ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> value]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        if {![string is double -strict $value]} {
          error "the $type arc of $cell/$pin is a table, not a single value"
        }
        lappend found [list $index $cell $pin [lindex [split $type _] 0] $edge $value]
      }
      set edge ""
    }
    incr index
  }
  return $found
}

set own_arcs {}
foreach lib [concat $macro_libs $block_libs] {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach arc [tree_arc_lines $lines] {
    lassign $arc index cell pin side edge value
    dict set own_arcs $cell/$pin $side $edge $value
  }
}

sta::find_timing
set tree {}
set sinks {}
set block_sinks {}
foreach sink [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $sink] ref_name]/[get_property $sink lib_pin_name]
  set vertex [lindex [$sink vertices] 0]
  set clocks {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
          continue
        }
        # A sink reached through an inverted clock would need the arcs of
        # the other edge, which the model does not carry.
        if {($mark eq "^") != ($edge eq "rise")} {
          error "[get_full_name $sink] sees the [expr {$mark eq "^" ? "rise" : "fall"}] of $clock as a $edge"
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        if {[dict exists $own_arcs $master]} {
          set time [expr {$time + [dict get $own_arcs $master $side $edge]}]
        }
        set key [list $clock $side $edge]
        if {![dict exists $tree $key] || ($side eq "min" ? $time < [dict get $tree $key] : $time > [dict get $tree $key])} {
          dict set tree $key $time
        }
        dict set clocks $clock 1
      }
      $paths finish
    }
  }
  foreach clock [dict keys $clocks] {
    dict incr sinks $clock
    if {[dict exists $own_arcs $master]} {
      dict incr block_sinks $clock
    }
  }
}

set handle [open $lib_file]
set lines [split [read $handle] "\n"]
close $handle
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    error "no sink of $name was found"
  }
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set rewritten 0
    foreach arc [tree_arc_lines $lines] {
      lassign $arc index cell pin side edge value
      if {$cell eq $level && $pin eq $port} {
        set time [format %.5f [dict get $tree [list $name $side $edge]]]
        lset lines $index [regsub {"[^"]*"} [lindex $lines $index] "\"$time\""]
        incr rewritten
      }
    }
    if {$rewritten != 4} {
      error "$port has $rewritten clock tree path values in $lib_file, not 4"
    }
    set blocks [expr {[dict exists $block_sinks $name] ? [dict get $block_sinks $name] : 0}]
    puts [format "CLOCK_TREE %s min %.2f %.2f max %.2f %.2f ps (rise, fall), %d sinks, %d of them blocks" $port \
      [dict get $tree [list $name min rise]] [dict get $tree [list $name min fall]] \
      [dict get $tree [list $name max rise]] [dict get $tree [list $name max fall]] [dict get $sinks $name] $blocks]
  }
}

# OUTPUT LOAD TABLES
# write_timing_model indexes an output's tables by all the capacitance on the
# port's net, the block's own wire to the pin included, and writes that wire
# as the pin's capacitance. Every such table is tabulated again at its index
# plus the port's own capacitance, interpolated as STA does, and the pin's
# capacitance is written as 0, so that the index is the parent's load alone
# and the wire is counted once.
proc table_numbers {text} {
  set numbers {}
  foreach item [split [string map {" " ""} $text] ","] {
    if {![string is double -strict $item]} {
      error "\"$text\" is not a list of numbers"
    }
    lappend numbers $item
  }
  return $numbers
}

proc table_value {index values load} {
  set segment 0
  while {$segment < [llength $index] - 2 && [lindex $index [expr {$segment + 1}]] <= $load} {
    incr segment
  }
  set low [lindex $index $segment]
  set high [lindex $index [expr {$segment + 1}]]
  set first [lindex $values $segment]
  set second [lindex $values [expr {$segment + 1}]]
  return [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
}

proc output_table_lines {lines own_caps} {
  set load_tables {cell_rise cell_fall rise_transition fall_transition}
  set templates {}
  set template ""
  set pin ""
  set direction ""
  set table ""
  set index {}
  set done {}
  set position 0
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set template $name
      dict set templates $name {}
    } elseif {$template ne ""} {
      if {[regexp {^\s*(variable_[0-9])\s*:\s*"?(\w+)"?\s*;} $line -> variable value]} {
        dict set templates $template $variable $value
      } elseif {[regexp {^\s*(index_[0-9])\s*\(\s*"([^"]*)"} $line -> variable text]} {
        dict set templates $template $variable [table_numbers $text]
      } elseif {[regexp {^\s*\}} $line]} {
        set template ""
      }
    } elseif {[regexp {^\s*(cell|bus|bundle)\s*\(} $line]} {
      set pin ""
      set direction ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> value]} {
      set direction $value
      if {$direction eq "output"} {
        if {![dict exists $own_caps $pin]} {
          error "output $pin of the model is not an output port of the design"
        }
        dict set done $pin {capacitance -1 timings 0 tables 0}
      }
    } elseif {$direction eq "output" && [regexp {^\s*(rise|fall)_capacitance\s*:} $line]} {
      error "output $pin has a rise or fall capacitance, which is not written again"
    } elseif {$direction eq "output" && [regexp {^(\s*capacitance\s*:\s*)([^;]*);} $line -> head value]} {
      set own [dict get $own_caps $pin]
      if {![string is double -strict $value] || abs($value - $own) > 0.0005} {
        error "$pin has a capacitance of $value in the model and $own fF on its net in the session"
      }
      dict set done $pin capacitance $position
    } elseif {$direction eq "output" && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      if {$group eq "timing"} {
        dict set done $pin timings [expr {[dict get $done $pin timings] + 1}]
        incr position
        continue
      }
      if {$group ni $load_tables} {
        error "output $pin has a $group group, which is not tabulated again"
      }
      if {![dict exists $templates $name]} {
        error "the $group table of $pin uses $name, which is not a one-index load template"
      }
      set variables [dict get $templates $name]
      if {![dict exists $variables variable_1] || [dict get $variables variable_1] ne "total_output_net_capacitance"
          || [dict exists $variables variable_2] || [dict exists $variables index_2]} {
        error "the $group table of $pin is not indexed by the output load alone ($name: $variables)"
      }
      set table $group
      set index [expr {[dict exists $variables index_1] ? [dict get $variables index_1] : {}}]
    } elseif {$table ne "" && [regexp {^\s*(index_[0-9])\s*\(\s*"([^"]*)"} $line -> variable text]} {
      if {$variable ne "index_1"} {
        error "the $table table of $pin has an $variable"
      }
      set index [table_numbers $text]
    } elseif {$table ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head rows tail]} {
      set groups [regexp -all -inline {"[^"]*"} $rows]
      if {[llength $groups] != 1 || [string trim [regsub -all {"[^"]*"|\\} $rows ""] " ,"] ne ""} {
        error "the $table table of $pin has more than one row of values"
      }
      set values [table_numbers [string trim [lindex $groups 0] "\""]]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "the $table table of $pin has [llength $values] values for [llength $index] index points"
      }
      set own [dict get $own_caps $pin]
      set shifted {}
      foreach point $index {
        lappend shifted [format %.5f [table_value $index $values [expr {$point + $own}]]]
      }
      lset lines $position "$head\"[join $shifted ,]\"$tail"
      dict set done $pin tables [expr {[dict get $done $pin tables] + 1}]
      set table ""
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      error "the $table table of $pin has no values"
    }
    incr position
  }

  # An output without arcs (a port on a constant or on an internal net) has
  # no table to move, so its capacitance stays as written.
  set untimed {}
  foreach port [dict keys $own_caps] {
    if {![dict exists $done $port]} {
      error "output port $port is not an output pin of the model"
    }
    dict with done $port {
      if {$capacitance < 0} {
        error "output $port has no capacitance in the model"
      }
      if {$tables != 4 * $timings} {
        error "output $port has $tables load tables in $timings arcs, not four an arc"
      }
      if {$timings == 0} {
        lappend untimed $port
      } else {
        lset lines $capacitance [regsub {:\s*[^;]*;} [lindex $lines $capacitance] ": 0.0000;"]
      }
    }
  }
  return [list $lines $untimed]
}

# A port's net can carry an internal name, which the database gives.
set block [ord::get_db_block]
set own_caps {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 6 [[[$block findBTerm $name] getNet] getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)} $text -> total]} {
    error "no total capacitance for the net of $name"
  }
  dict set own_caps $name $total
}
lassign [output_table_lines $lines $own_caps] lines untimed
set caps {}
dict for {name cap} $own_caps {
  if {$name ni $untimed} {
    lappend caps $cap
  }
}
set caps [lsort -real $caps]
puts [format "OUTPUT_TABLES %d outputs tabulated again at the index plus their own %.4f to %.4f fF, %d without arcs %s" \
  [llength $caps] [lindex $caps 0] [lindex $caps end] [llength $untimed] $untimed]

set handle [open $lib_file w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "LIBERTY $lib_file"

# CHECK ARC OCV
# A copy with the check arcs as write_timing_model wrote them stays in the
# logs, for the hand-off tests.
source $::env(FLOW_DIR)/common/model_ocv.tcl
set deltas [check_arc_derates $lib_file]
file copy -force $lib_file $out_dir/logs/$level/${level}_${corner_tag}_plain_checks.lib
add_check_derates $lib_file $deltas

# ABSTRACT
# write_abstract_lef blocks only the box that the block's own shapes fill.
# Its obstructions are replaced by the whole outline on every layer up to
# the level's top supply layer, cut open at the pins, so a parent reaches
# the block through its pins only. A signal pin keeps two tracks clear on
# either side, because the obstruction counts as a wide shape.
proc cut_rectangles {outline holes} {
  lassign $outline x_low y_low x_high y_high
  set edges [list $y_low $y_high]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -real -unique $edges]
  set pieces {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set bottom [lindex $edges $i]
    set top [lindex $edges [expr {$i + 1}]]
    if {$bottom < $y_low || $top > $y_high} {
      continue
    }
    set spans {}
    foreach hole $holes {
      if {[lindex $hole 1] < $top && [lindex $hole 3] > $bottom} {
        lappend spans [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set x $x_low
    foreach span [lsort -real -index 0 $spans] {
      lassign $span left right
      if {$left > $x} {
        lappend pieces [list $x $bottom $left $top]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x_high} {
      lappend pieces [list $x $bottom $x_high $top]
    }
  }
  return $pieces
}

if {$corner eq "slow"} {
  set lef $out_dir/$level.lef
  write_abstract_lef $lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set signal_clearance 0.096
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]

  set obstructions {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![regexp {^M[0-9]+$} $name] || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set holes {}
    foreach bterm [$block getBTerms] {
      set margin [expr {[$bterm getSigType] in {POWER GROUND} ? 0.0 : $signal_clearance}]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $name} {
            continue
          }
          lappend holes [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [ord::dbu_to_microns [$box yMin]] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    lappend obstructions "    LAYER $name ;"
    foreach piece [cut_rectangles $outline $holes] {
      lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
  }

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set text [regsub {\n  OBS\n.*?\n  END\n} $text "\n"]
  set closing "END $level\n"
  set at [string last $closing $text]
  set text [string replace $text $at [expr {$at + [string length $closing] - 1}] \
    "  OBS\n[join $obstructions \n]\n  END\n$closing"]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "LEF $lef"
}
