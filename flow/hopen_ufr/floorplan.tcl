set input_netlist $::env(BLOCK_DIR)/1_synth.v
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ufr_lane"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count < 6 || $lane_count > 8} {
  error "floorplan: $lane_count lanes in the netlist, the floorplan holds 6 to 8"
}
set columns [expr {($lane_count + 1) / 2}]
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# OUTLINE
# Lane corners sit on the M5 track and site grid in x (0.432 um) and on the
# row and M4 track grid in y (2.16 um), so lane pins line up with top tracks.
set grid_x 0.432
set grid_y 2.16
set margin 2.16
set column_pitch [snap_up [expr {$lane_width + $channel_target_um}] $grid_x]
set channel [expr {$column_pitch - $lane_width}]
set die_width [snap_up [expr {2 * $margin + ($columns - 1) * $column_pitch + $lane_width}] $grid_x]
set die_height [expr {round($die_width / 2 / $grid_y) * $grid_y}]
set north_y [snap_down [expr {$die_height - $margin - $lane_height}] $grid_y]
set south_top [expr {$margin + $lane_height}]
puts [format "floorplan: %d lanes in %d columns, lane %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um, spine %.3f um" \
  $lane_count $columns $lane_width $lane_height $channel $die_width $die_height [expr {$north_y - $south_top}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# LANE PLACEMENT
# Lane c of the north row (R0) and lane c + columns of the south row (MX)
# share spine station c, and both turn their port edge to the spine.
dict for {index inst} $lanes {
  set column [expr {$index % $columns}]
  set x [expr {$margin + $column * $column_pitch}]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation MX
  }
  $inst setPlacementStatus LOCKED
}

# SPINE ROWS
# Cells stand in the spine only. Rows over the lanes and in the channels
# between them are removed. The first rail stays 1.62 um off the lane port
# edges, clear of the 1.2 um grid halo around each lane and of the lane pins.
set row_gap 1.62
set spine_low [expr {$south_top + $row_gap}]
set spine_high [expr {$north_y - $row_gap}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$low < $spine_low || $high > $spine_high} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Stream and all other pins on the west edge, results on the east edge, all
# within the spine. Both clocks enter at the middle of the spine, where the
# trunks along it start.
# The scan ports of a chain whose lane lies wholly in the east half stand on
# the east edge. From the west edge, R42's scan_in[23] crossed 228 ps of the
# top to its chain head in the east column and missed flat setup by 10.5 ps.
set east_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ufr_lane"
        && [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]] > $die_width / 2} {
      lappend east_chains $chain
    }
  }
}
puts "floorplan: scan chains with east pins: [lsort -integer $east_chains]"
set spine_middle [snap_down [expr {($south_top + $north_y) / 2}] 0.048]
place_pin -pin_name core_clk -layer M4 -location [list 0 $spine_middle] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name fab_clk -layer M4 -location [list 0 [expr {$spine_middle - 2.4}]] -pin_size {0.24 0.024} -force_to_die_boundary
set band [format "%.3f-%.3f" $spine_low $spine_high]
set east_pins {}
set west_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {core_clk fab_clk}} {
    continue
  }
  if {[string match res_* $name]
      || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain in $east_chains)} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:$band
set_io_pin_constraint -pin_names $west_pins -region left:$band
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# TAPS
# The tap halo around the lanes is the grid's 1.2 um, which the spine rows
# already clear, so no row is cut.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.2 -halo_width_y 1.2

# SPINE UTILIZATION
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "floorplan: spine rows %.0f um2, top cells and taps %.0f um2 (%.1f%%)" \
  $row_area $cell_area [expr {100 * $cell_area / $row_area}]]

# POWER GRID
source $::env(FLOW_DIR)/hopen_ufr/pdn.tcl

report_cells $out/reports/2_floorplan_cells.txt
write_db $out/2_floorplan.odb
