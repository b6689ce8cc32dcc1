# CLOCK BALANCE
# Shared by the tree and the global route stages.
proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc column_arrival {column} {
  global lane_pins column_xs
  set worst 0.0
  foreach iterm [dict get $lane_pins [lindex $column_xs $column]] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set pin [get_pins -of_objects [get_cells -filter "full_name == $name"] -filter "lib_pin_name == core_clk"]
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

# A delay buffer goes in between the given loads and their net, so the
# input of the new driver of those loads is the next place to delay.
proc delay_ahead {pins} {
  global trunk_delay_buffer
  set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
  insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $pins \
    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
    -buffer_name clock_delay -net_name clock_delay_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"
}

proc register_arrival {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ufr_lane"} {
      lappend pins $pin
    }
  }
  mean_late $pins
}

