source $::env(FLOW_DIR)/hopen_ufr/route.tcl
read_db $::env(KEEPOUT_DB)
set block [ord::get_db_block]
set report $::env(KEEPOUT_REPORT)

# LANE INTERIORS
# Each lane's outline, shrunk by the depth of its pins.
set keepout [ord::microns_to_dbu $lane_keepout_um]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [expr {[$box xMin] + $keepout}] [expr {[$box yMin] + $keepout}] \
      [expr {[$box xMax] - $keepout}] [expr {[$box yMax] - $keepout}]]
  }
}

proc inside_lanes {x_low y_low x_high y_high} {
  global lanes
  foreach lane $lanes {
    lassign $lane name lane_x_low lane_y_low lane_x_high lane_y_high
    if {$x_high > $lane_x_low && $x_low < $lane_x_high && $y_high > $lane_y_low && $y_low < $lane_y_high} {
      return $name
    }
  }
  return ""
}

# SIGNAL WIRES
# The wire of every signal net is decoded path by path. A segment or a via
# that touches a lane layer inside a lane is an entry.
set entries {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$layer in $lane_layers} {
        if {$previous eq ""} {
          set previous [list $x $y]
        }
        lassign $previous previous_x previous_y
        set lane [inside_lanes [expr {min($x, $previous_x)}] [expr {min($y, $previous_y)}] \
          [expr {max($x, $previous_x)}] [expr {max($y, $previous_y)}]]
        if {$lane ne ""} {
          lappend entries "[$net getName] $layer $lane"
        }
      }
      set previous [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {($bottom in $lane_layers || $top in $lane_layers) && $previous ne ""} {
        lassign $previous x y
        set lane [inside_lanes $x $y $x $y]
        if {$lane ne ""} {
          lappend entries "[$net getName] $bottom-$top $lane"
        }
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
}

set handle [open $report w]
puts $handle "lane_entries [llength $entries]"
foreach entry [lrange $entries 0 49] {
  puts $handle $entry
}
close $handle
puts "lane keep-out: [llength $entries] signal shapes on [join $lane_layers ,] inside a lane"
if {[llength $entries]} {
  error "the top routes through a lane on the lane's own layers, see $report"
}
