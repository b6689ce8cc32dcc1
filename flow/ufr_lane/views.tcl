source $::env(FLOW_DIR)/ufr_lane/setup.tcl
source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# DATABASE
read_db $::env(VIEW_DB)

# LIBERTY
# Only this corner is loaded. With several corners in one session the fast
# view takes the slow clock-to-output and hides hold misses at the top.
foreach lib [concat [platform_libs $corner $vt_flavours] $macro_libs] {
  read_liberty $lib
}

# CONSTRAINTS
# A database from the clock tree on has a built tree, so the clock is
# propagated and the port budgets count from the real arrival.
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "place"}]

# write_timing_model counts a port's driving cell into every arc from that
# port, which left the fast view asking 2.2 ps less hold at in_data[37] than
# flat timing did. The view is therefore written from a copy of the SDC
# without driving cells, and the top times its own drivers into the pins.
# The port delays go too, because the model sets its own and the OCV step
# below times each input from the clock edge.
set handle [open $sdc_func]
set sdc_lines [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/${design}_$corner_tag.view.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M}] "\n"]
close $handle
read_sdc $view_sdc

# One view serves both modes of the top, so scan enable and test mode are
# left free and the shift arcs through the scan pins stay in the model.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The model adds an output's set_load to every point of its delay table, and
# the top counts its own wires and pins on top, so the port load is cleared.
# A clock drive would go into every arc the same way.
set_load 0 [all_outputs]
set_input_transition 0 [get_ports core_clk]

# PARASITICS
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
set view_lib $view_dir/${design}_$corner_tag.lib
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_lib

# The model carries the lane's clock insertion as clock tree path arcs, taken
# from the database's clock nets. Before the lane has a tree those nets are
# unbuffered and the arcs read several nanoseconds, so a view from placement
# drops them and the lane is clocked ideally, like the top's own registers.
if {$::env(VIEW_STAGE) eq "place"} {
  set handle [open $view_lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group {}
    }
    if {$depth > 0 || [regexp {^\s*timing\(\) \{} $line]} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $view_lib w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}

# CLOCK ARRIVAL
# The top balances its tree to the mean arrival at the lane's registers,
# which the model does not carry, so it is written beside the view.
set early_sum 0.0
set late_sum 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne ""} {
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr registers
  }
}
set handle [open $view_dir/${design}_$corner_tag.latency w]
puts $handle [format "early_ps %.1f" [expr {$early_sum / $registers}]]
puts $handle [format "late_ps %.1f" [expr {$late_sum / $registers}]]
puts $handle "registers $registers"
close $handle

# OCV
# write_timing_model leaves the derates out, so the clock tree arcs are
# written again from the earliest and latest derated arrival at the lane's
# sinks, and the check arcs take the derates' share of each input's
# requirement. The plain arrivals must give back the arcs as written.
source $::env(FLOW_DIR)/common/model_ocv.tcl
proc sink_arrival {side edge} {
  set edge_time [sta::time_sta_ui [[sta::find_clock [get_name [all_clocks]]] time $edge]]
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values [expr {$value - $edge_time}]
    }
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

if {$::env(VIEW_STAGE) ne "place"} {
  set derated_tree {}
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set derated_tree $side $edge [sink_arrival $side $edge]
    }
  }
}
set deltas [check_arc_derates $view_lib]
if {$::env(VIEW_STAGE) ne "place"} {
  set handle [open $view_lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set side ""
  set edge ""
  set rewritten 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $line -> name]} {
      set side $name
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> name]} {
      set edge $name
    } elseif {$side ne "" && $edge ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> value]} {
      set plain [sink_arrival $side $edge]
      if {abs($plain - $value) > 0.5} {
        error "the $side clock tree arc ($edge) reads $value ps and the sinks' plain arrival [format %.2f $plain] ps"
      }
      set derated [format %.5f [dict get $derated_tree $side $edge]]
      lset lines $index [regsub {"[^"]*"} $line "\"$derated\""]
      puts "CLOCK_TREE $side $edge [format %.2f $value] ps plain, $derated ps derated"
      incr rewritten
      set edge ""
    }
  }
  if {$rewritten != 4} {
    error "$view_lib has $rewritten clock tree path values, not 4"
  }
  set handle [open $view_lib w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
}
add_check_derates $view_lib $deltas

# ABSTRACT
# write_abstract_lef blocks only the box that the lane's own shapes fill,
# which leaves the 1.08 um ring between core and outline open. Its
# obstructions are replaced by the whole outline on every layer that the
# lane routes on, cut open at the pins, so the top reaches the lane through
# its pins only and routes over it on M7 alone. A signal pin keeps two
# tracks clear on either side, because the obstruction counts as a wide
# shape and wide shapes need 0.072 um of spacing on M4 and M5.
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

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  set lef $view_dir/$design.lef
  write_abstract_lef $lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set signal_clearance 0.096

  set obstructions {}
  set tech [[ord::get_db] getTech]
  set lane_layers [lsearch -all -inline -regexp [lmap layer [$tech getLayers] {$layer getName}] {^M[1-9]$}]
  foreach name $lane_layers {
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel]} {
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
  set closing "END $design\n"
  set at [string last $closing $text]
  set text [string replace $text $at [expr {$at + [string length $closing] - 1}] \
    "  OBS\n[join $obstructions \n]\n  END\n$closing"]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
