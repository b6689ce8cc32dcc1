# V1 KEEP-OUTS
# The technology LEF gives V1 one spacing, 18 nm edge to edge, while the
# kit's deck asks 23 nm corner to corner between two cuts that both have an
# M2 end cap (V1.S.2). Cells whose own layout holds V1 cuts are therefore
# open to a router via 18 to 23 nm off one of their cuts. In the release 2.0
# top (R38), the router reached the CLK pin of a lane's SRAM clock gate
# (ICGx8DC) on its M1 strip with a via 4 nm beside and 18 nm above the
# pin's own cut, and the deck marked it.
#
# Before each detailed route, every V1 shape of the listed cells, pin or
# obstruction, is covered by a routing obstruction grown by the missing
# 5 nm, so that the router's 18 nm from the obstruction is 23 nm from the
# cut. The obstructions are taken out again before the database is written,
# so that neither the DEF nor the GDS holds them.
set cut_keepout_cells {ICG*}
set cut_keepout_grow_um 0.005

proc add_cut_keepouts {block patterns grow_um} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer V1]
  set grow [ord::microns_to_dbu $grow_um]
  set keepouts {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
            lappend boxes $box
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    incr cells
    # Placement location and orientation as in the DEF: the master's box is
    # mirrored inside its own outline, then moved to the location.
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      set x_low [$box xMin]
      set x_high [$box xMax]
      set y_low [$box yMin]
      set y_high [$box yMax]
      switch $orient {
        R0 {}
        MX {
          lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
        }
        MY {
          lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
        }
        R180 {
          lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
          lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
        }
        default {
          error "[$inst getName]: orientation $orient has no keep-out transform"
        }
      }
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {$x + $x_low - $grow}] [expr {$y + $y_low - $grow}] \
        [expr {$x + $x_high + $grow}] [expr {$y + $y_high + $grow}]]
    }
  }
  puts "CUT keep-outs [llength $keepouts] on $cells cells"
  return $keepouts
}

proc remove_cut_keepouts {keepouts} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
}
