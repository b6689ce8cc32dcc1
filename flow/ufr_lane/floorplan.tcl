set input_netlist $::env(BLOCK_DIR)/1_synth.v
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

# OUTLINE
# The core is 1.5:1 and sized so that cells and SRAMs fill 56% of it.
set margin 1.08
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $lane_utilization}]
set core_width [expr {0.216 * round(sqrt($core_area * $lane_aspect) / 0.216)}]
set core_height [expr {0.27 * round($core_width / $lane_aspect / 0.27)}]
puts [format "OUTLINE cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS
# The buffer SRAMs stand in the north-west and north-east corners and the
# ring SRAM between them, each turned so that its pin edge faces the logic
# in the middle of the lane (MY puts the kit's west pin edge on the east).
# The kit's SRAM abstracts leave pin 0 in the corner next to the macro's
# own M4 rail, which the router cannot reach once the macro is turned by
# R90, so the SRAMs keep a vertical pin edge. An x origin 0.024 um past a
# multiple of 0.048 um and a y origin on a multiple of it put every pin on
# an M4 track.
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
proc on_grid {value offset} {
  expr {0.048 * floor(($value - $offset) / 0.048) + $offset}
}
proc place_sram {name orient x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}
set buffer_rams {}
set ring_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend buffer_rams [$inst getName] }
    fakeregfile_128x64 { lappend ring_rams [$inst getName] }
  }
}
set buffer_rams [lsort $buffer_rams]
set ram_height 42.0
set ring_height 33.6
set ram_width 16.72
set ring_width 8.36
set halo_x 1.08
set halo_y 2.16
set ram_y [on_grid [expr {$core_top - $ram_height}] 0]
place_sram [lindex $buffer_rams 0] MY [on_grid [expr {$margin + 0.048}] 0.024] $ram_y
place_sram [lindex $buffer_rams 1] R0 [on_grid [expr {$core_right - $ram_width}] 0.024] $ram_y
set ring_x [on_grid [expr {$margin + $core_width / 2 - $ring_width / 2}] 0.024]
place_sram [lindex $ring_rams 0] MY $ring_x [on_grid [expr {$core_top - $ring_height}] 0]

# TAPS AND END CAPS
# The halos cut the rows around each SRAM, so no cell sits under a pin
# stub or in a row too short to hold a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PORTS
# Every port is on the south edge facing the spine, west to east by
# interface, with core_clk and lane_en in the middle.
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$bus\\\[\\d+\\\]\$" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lsort -dictionary $bits
}
set west_group [concat \
  [bus_bits in_data] in_valid in_ready \
  rst_n cfg_start [bus_bits cfg_coset]]
set east_group [concat \
  [bus_bits in_weight] in_weight_valid \
  acc_drain acc_valid lane_idle [bus_bits acc_data] \
  scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]
set middle [expr {$die_width / 2}]
set edge_margin 3.0
set clock_gap 1.0
set west_pitch [expr {($middle - $clock_gap - $edge_margin) / [llength $west_group]}]
set east_pitch [expr {($middle - $clock_gap - $edge_margin) / [llength $east_group]}]
set pin_size {0.024 0.2}
set x $edge_margin
foreach name $west_group {
  place_pin -pin_name $name -layer M5 -location [list [on_grid $x 0.012] 0.1] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $west_pitch}]
}
place_pin -pin_name lane_en -layer M5 -location [list [on_grid [expr {$middle - 0.5}] 0.012] 0.1] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [on_grid $middle 0.012] 0.1] -pin_size $pin_size -force_to_die_boundary
set x [expr {$middle + $clock_gap + $east_pitch}]
foreach name $east_group {
  place_pin -pin_name $name -layer M5 -location [list [on_grid $x 0.012] 0.1] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $east_pitch}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the south edge"
  }
}

# POWER GRID
source $::env(FLOW_DIR)/ufr_lane/pdn.tcl

report_cells $out/reports/2_floorplan_cells.txt
write_db $out/2_floorplan.odb
