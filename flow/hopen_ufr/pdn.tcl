set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating
# in a checkerboard. M8 and M9 straps come in VDD and VSS pairs every 25 um,
# one pair centred on each bump row and column, with its straps 6.25 um
# either side of the bump centre, so both lie under a 16 um pad.
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch + 0.5))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch + 0.5))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set strap_offset 6.25
set strap_pitch [expr {$bump_pitch / 2}]

# The stripe offset counts from the core edge to the centre of the first
# (VDD) strap.
proc pair_offset {first_bump origin} {
  global strap_offset strap_pitch
  set centre [expr {$first_bump - $strap_offset - $origin}]
  return [expr {fmod(fmod($centre, $strap_pitch) + $strap_pitch, $strap_pitch)}]
}

# CELL GRID
# Rails on M1 and M2 and M5/M6 straps as in the lane, in the spine only,
# since no row stands over a lane.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP GRID
# M7 crosses the lanes' M6 supply pins, M8 and M9 carry the bump mesh.
set mesh_width 1.6
set mesh_spacing [expr {2 * $strap_offset - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
  -offset [pair_offset $bump_y0 $core_y] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
  -offset [pair_offset $bump_x0 $core_x] -starts_with POWER

# VIAS
# Cut pitches above M6 keep the via arrays to the deck's spacing (V6 at 45 nm,
# V7 at 46 nm, V8 at 57 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE SUPPLY PINS
# The lane's own shapes start 1.08 um inside its outline. A 1.2 um halo keeps
# the top's M5 and M6 straps out of that ring and off the lane pins, while
# M7 to M9 cross the lanes.
define_pdn_grid -name lane -macro -cells ufr_lane -voltage_domains CORE -halo {1.2 1.2 1.2 1.2}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

# POWER SOURCES
# Feed points for sign-off: five points a bump along its own net's M9 strap
# under the pad. Each point must lie on a strap of its net.
proc m9_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $boxes
}

set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps($net) [m9_boxes $net]
}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
    set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
    set x [expr {$net eq "VDD" ? $bump_x - $strap_offset : $bump_x + $strap_offset}]
    foreach step {-6 -3 0 3 6} {
      set y [expr {$bump_y + $step}]
      set on_strap 0
      foreach box $straps($net) {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        error "pdn: feed point $x $y misses the $net straps on M9"
      }
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
}
set handle [open $out/power_sources.toml w]
puts $handle "# Generated by flow/hopen_ufr/pdn.tcl from the floorplan (make top-sources). Do not edit."
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $handle
