set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating
# in a checkerboard, each with a 16 um pad.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(floor($die_width / $bump_pitch + 0.5))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch + 0.5))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# CELL GRID
# Rails on M1 and M2 and M5/M6 straps, in the spine only, since no row
# stands over a lane. M5 pairs stand twice as close as in the lane, because
# the clock gates and buffers of the spine draw more current per row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP GRID
# M7 crosses the lanes' M6 supply pins with a VDD and a VSS strap 0.8 um
# apart in every 5.4 um. The grid analysis draws a lane's current at the
# middle of each of its supply pins, and with straps 10.8 um apart the
# 0.288 um pins dropped about 8 mV on the way to the nearest via, so the
# offset puts a strap of each net within 0.9 um of every lane's middle.
# M8 and M9 carry power only and are mostly metal: VDD and VSS straps of
# 1.9 um, 1.0 um apart. With one pair every 25 um, sign-off read 4.9% of
# drop at the lanes against 1.7% allowed, since it takes about 0.4 ohm a
# square on M7 to M9.
set mesh_width 1.9
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.76 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset 1.0 -starts_with POWER

# VIAS
# Cut pitches above M6 keep the via arrays to the deck's spacing (V6 at 45 nm,
# V7 at 46 nm, V8 at 57 nm). V7 and V8 arrays use every second place, since
# the mesh has thousands of crossings that each carry little current.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.1 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.156
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.228

# LANE SUPPLY PINS
# The lane's own shapes start 1.08 um inside its outline. A 1.2 um halo keeps
# the top's M5 and M6 straps out of that ring and off the lane pins, while
# M7 to M9 cross the lanes.
define_pdn_grid -name lane -macro -cells ufr_lane -voltage_domains CORE -halo {1.2 1.2 1.2 1.2}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.1 0.08}

pdngen

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

# POWER SOURCES
# Feed points for sign-off: on every M9 strap of the bump's own net under
# its pad, one point a micron along the strap.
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
set reach [expr {$bump_pad / 2 - $mesh_width / 2}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
    set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
    set points 0
    foreach box $straps($net) {
      lassign $box x_low y_low x_high y_high
      set x [expr {($x_low + $x_high) / 2}]
      if {abs($x - $bump_x) > $reach} {
        continue
      }
      foreach step {-7 -6 -5 -4 -3 -2 -1 0 1 2 3 4 5 6 7} {
        set y [expr {$bump_y + $step}]
        if {$y >= $y_low && $y <= $y_high} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
          incr points
        }
      }
    }
    if {!$points} {
      error "pdn: no $net strap on M9 under the bump at $bump_x $bump_y"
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
