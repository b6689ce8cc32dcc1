set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set route_start [clock seconds]
if {![info exists route_drc_report]} {
  set route_drc_report $out/reports/eco_route_drc.rpt
}

# ROUTE NETS
set route_set {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "route net $name is not a signal net of the database"
  }
  if {![llength [$net getGuides]]} {
    error "route net $name has no global route guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set route_set $name 1
}

# PLACED SHAPES
# Cell shapes in the database's coordinates, from the master's and the
# instance's orientation.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
    MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
    MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
    R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
    default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

# Shapes are filed in squares of 1 um, under each square they come near.
set square [expr {$dbu}]
proc file_shape {table layer box reach record} {
  upvar #0 $table shapes
  global square
  lassign $box x0 y0 x1 y1
  for {set i [expr {($x0 - $reach) / $square}]} {$i <= ($x1 + $reach) / $square} {incr i} {
    for {set j [expr {($y0 - $reach) / $square}]} {$j <= ($y1 + $reach) / $square} {incr j} {
      lappend shapes($layer,$i,$j) $record
    }
  }
}

# CELLS ON ROUTE NETS
# The router checks nothing between two fixed shapes, and a held wire is
# fixed like a pin. Held wires that come within the clearance of a pin or
# obstruction of a cell whose every signal pin is routed again (a new or
# moved cell) are released and routed too. The clearance covers the end of
# line spacing (0.031 um) and the corner spacing (0.020 um) of M1 and M2.
set clearance [expr {int(round(0.032 * $dbu))}]
set clash_layers {M1 V1 M2}
array unset cell_shapes
set cells {}
foreach name $route_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set placed 1
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $route_set [$net getName]]} {
        set placed 0
        break
      }
    }
    if {$placed} {
      dict set cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $clash_layers} {
          set placed [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          file_shape cell_shapes [$layer getName] $placed $clearance [list $placed $owner]
        }
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $clash_layers} {
      set placed [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      file_shape cell_shapes [$layer getName] $placed $clearance [list $placed ""]
    }
  }
}

proc near_cell {net layer box} {
  global cell_shapes square clearance
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $square}]} {$i <= $x1 / $square} {incr i} {
    for {set j [expr {$y0 / $square}]} {$j <= $y1 / $square} {incr j} {
      if {![info exists cell_shapes($layer,$i,$j)]} {
        continue
      }
      foreach record $cell_shapes($layer,$i,$j) {
        lassign $record shape owner
        if {$owner ne [$net getName] && [box_distance $box $shape] < $clearance} {
          return 1
        }
      }
    }
  }
  return 0
}

# PIN ACCESS
# Access points are made once for each cell pattern, without regard to the
# wires around a given cell, so a pin whose every via position lies under
# held wires gets an access point that the router cannot clear. Each M1 pin
# of a route net gets its VIA12 positions on the M2 tracks, and the held
# nets that block the least blocked position of a fully blocked pin are
# released.
set via [$tech findVia VIA12]
set via_shapes {}
foreach box [$via getBoxes] {
  dict set via_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [[$tech findLayer M2] getSpacing]
set m1_bottom [lindex [dict get $via_shapes M1] 1]
set m1_top [lindex [dict get $via_shapes M1] 3]
set tracks [$block findTrackGrid [$tech findLayer M2]]
set track_ys [$tracks getGridY]
set track_origin [lindex $track_ys 0]
set track_pitch [expr {[lindex $track_ys 1] - $track_origin}]
array unset positions
set access_pins {}
foreach name $route_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set points {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        lassign [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
        if {$x1 - $x0 > $y1 - $y0} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set k [expr {int(ceil(($y0 - $m1_bottom - $track_origin) / double($track_pitch)))}]
        for {} {$track_origin + $k * $track_pitch + $m1_top <= $y1} {incr k} {
          lappend points [list $x [expr {$track_origin + $k * $track_pitch}]]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    dict set access_pins $pin [llength $points]
    set index 0
    foreach point $points {
      lassign $point x y
      dict for {layer shape} $via_shapes {
        lassign $shape vx0 vy0 vx1 vy1
        set placed [list [expr {$x + $vx0}] [expr {$y + $vy0}] [expr {$x + $vx1}] [expr {$y + $vy1}]]
        file_shape positions $layer $placed $spacing [list $placed $pin $index]
      }
      incr index
    }
  }
}
array unset blockers

proc block_positions {net layer box} {
  global positions square spacing blockers
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $square}]} {$i <= $x1 / $square} {incr i} {
    for {set j [expr {$y0 / $square}]} {$j <= $y1 / $square} {incr j} {
      if {![info exists positions($layer,$i,$j)]} {
        continue
      }
      foreach record $positions($layer,$i,$j) {
        lassign $record shape pin index
        if {[box_distance $box $shape] < $spacing} {
          dict set blockers($pin,$index) [$net getName] 1
        }
      }
    }
  }
}

# HELD WIRES
# Every other net with wires is held as a special net while the router
# runs, so that it routes the route nets alone. Its segments, vias and
# patches become special wires of shape STRIPE. The router's checker leaves
# out the corner spacing between a new wire and a special wire of shape NONE,
# which left corner spacing markers against held wires. The guides of a held
# net are cleared, since the router stops on the guides of a special net
# (DRT-0218), and its wire is detached, since the router removes the wires
# of special nets. Both go back after the route.
proc test_shape {net layer box} {
  global clash_layers
  block_positions $net $layer $box
  expr {$layer in $clash_layers && [near_cell $net $layer $box]}
}

proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set clash 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        foreach box [$via getBoxes] {
          set placed [list [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
            [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
          set clash [expr {[test_shape $net [[$box getTechLayer] getName] $placed] || $clash}]
        }
      } else {
        set layer [$path_shape cget -layer]
        set placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        odb::dbSBox_create $swire $layer {*}$placed STRIPE
        set clash [expr {[test_shape $net [$layer getName] $placed] || $clash}]
      }
    }
  }

  # Patches are offsets from the point before them in the wire, which only
  # the raw wire data gives.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      set placed [list [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
      odb::dbSBox_create $swire $layer {*}$placed STRIPE
      set clash [expr {[test_shape $net [$layer getName] $placed] || $clash}]
    }
  }
  if {$clash} {
    odb::dbSWire_destroy $swire
    return {}
  }

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $wire $guides]
}

proc release_wire {net held} {
  lassign $held wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach record $guides {
    lassign $record layer via_layer x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# With the access points of the main route in the database, the router
# crashed as it wrote them back (signal 11 in dbITerm::setAccessPoint). It
# makes new ones for the nets that it routes.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
set held_nets {}
set route_released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_set [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set held [hold_wire $net]
  if {[llength $held]} {
    dict set held_nets [$net getName] $held
  } else {
    odb::dbWire_destroy [$net getWire]
    dict set route_set [$net getName] 1
    lappend route_released [$net getName]
  }
}
set clashes [llength $route_released]

set blocked_pins {}
dict for {pin count} $access_pins {
  set fewest {}
  for {set index 0} {$index < $count} {incr index} {
    if {![info exists blockers($pin,$index)]} {
      set fewest {}
      break
    }
    set names [dict keys $blockers($pin,$index)]
    if {![llength $fewest] || [llength $names] < [llength $fewest]} {
      set fewest $names
    }
  }
  if {![llength $fewest]} {
    continue
  }
  lappend blocked_pins $pin
  foreach name $fewest {
    if {[dict exists $held_nets $name]} {
      set net [$block findNet $name]
      release_wire $net [dict get $held_nets $name]
      dict unset held_nets $name
      odb::dbWire_destroy [$net getWire]
      dict set route_set $name 1
      lappend route_released $name
    }
  }
}
puts "ECO route: [dict size $cells] cells with every signal pin on a route net, $clashes held nets within 0.032 um of their pins or obstructions"
puts "ECO route: [dict size $access_pins] route pins, [llength $blocked_pins] with every via position under held wires ([join $blocked_pins {, }])"
puts "ECO route: [llength $route_released] held nets released and routed again ([join $route_released {, }])"
puts "ECO route: [dict size $held_nets] nets held with their wires, [dict size $route_set] nets to route, [expr {[clock seconds] - $route_start}] s"

# DETAILED ROUTE
# A held wire that the router cannot clear would keep it going to its 64th
# pass, so the passes are bounded. The trials ended clean by the fourth.
file delete $route_drc_report
set route_start [clock seconds]
detailed_route -output_drc $route_drc_report -verbose 1 -droute_end_iter 20
puts "ECO route: detailed route in [expr {[clock seconds] - $route_start}] s"

# RELEASE
dict for {name held} $held_nets {
  release_wire [$block findNet $name] $held
}
set unrouted {}
dict for {name value} $route_set {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set handle [open $route_drc_report]
set route_markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "ECO route: [dict size $held_nets] held wires put back, $route_markers router markers, [llength $unrouted] route nets without wires"
if {[llength $unrouted]} {
  error "ECO route left [llength $unrouted] nets without wires ([join $unrouted {, }])"
}
