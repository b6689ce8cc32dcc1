set input_db $::env(CHECK_DB)
source $::env(SETUP)
read_db $input_db
set block [ord::get_db_block]
set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}
proc microns {value} {
  expr {$value / 1000.0}
}

# UTILIZATION
# The core is sized from the synthesized cells and SRAMs at 56%. Taps and
# the port and repair buffers of placement add about one point, so the
# placed figure may lie up to two points above the target but never half
# a point below it.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $lane_utilization}]
result [expr {$utilization >= $target - 0.5 && $utilization <= $target + 2.0}] \
  [format "utilization %.2f%% (target %.0f%%, allowed %.1f to %.1f)" $utilization $target [expr {$target - 0.5}] [expr {$target + 2.0}]]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $lane_aspect) < 0.02}] [format "core %.3f x %.3f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# SRAMS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 3}] "[llength $macros] SRAMs"
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY}}] "$name orientation $orient (R0 or MY keep the pin edge vertical)"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside "$name inside the core"
  result [expr {[$core yMax] - [$box yMax] < 48}] "$name on the north edge ([microns [expr {[$core yMax] - [$box yMax]}]] um below it)"

  # The pin edge must face the middle of the lane, where the logic is.
  set facing_east [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle}]
  set facing 1
  set on_track 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$facing_east && [$pin xMax] != [$box xMax]} {
      set facing 0
    }
    if {!$facing_east && [$pin xMin] != [$box xMin]} {
      set facing 0
    }
    if {(([$pin yMin] + [$pin yMax]) / 2 - 12) % 48 != 0} {
      set on_track 0
    }
  }
  result $facing "$name signal pins on its [expr {$facing_east ? "east" : "west"}] edge, facing the logic"
  result $on_track "$name signal pins on M4 tracks"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      result 0 "$name overlaps [$other getName]"
    }
  }
}

# KEEP-OUT HALOS
# Rows are cut around every SRAM (1.08 um beside it, 2.16 um under its pins).
set halo_x 1080
set halo_y 2160
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  set clear 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      set clear 0
    }
  }
  result $clear "[$inst getName] keep-out halo free of rows"
}

# PORTS
set die [$block getDieArea]
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getName] ne "M5"} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
result [expr {![llength $off_edge]}] "every signal port on M5 at the south edge [lrange $off_edge 0 5]"
set clock_x {}
foreach bpin [[$block findBTerm core_clk] getBPins] {
  set box [$bpin getBBox]
  set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
result [expr {$clock_x ne "" && abs($clock_x - $middle) < 2000}] "core_clk within 2 um of the middle of the south edge"

# ROUTING LAYERS
proc top_layer {range} {
  regexp {M(\d+)$} $range -> number
  return $number
}
result [expr {[top_layer $signal_layers] <= 6 && [top_layer $clock_layers] <= 6 && $top_routing_layer eq "M6"}] \
  "routing layers: signals $signal_layers, clocks $clock_layers, top $top_routing_layer"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > 6} {
        incr high_shapes
      }
    }
  }
}
result [expr {$high_shapes == 0}] "$high_shapes supply shapes above M6"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  result [expr {[llength $layers] && [lsort -unique $layers] eq "M6"}] "$name pins on [lsort -unique $layers]"
}

# SCAN
set chains 4
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr flops
    if {![string match SDFH* $name]} {
      lappend plain [$inst getName]
    }
  }
}
result [expr {![llength $plain]}] "$flops flops, [llength $plain] without scan [lrange $plain 0 3]"

# Each chain is followed from scan_in[k] through buffers and inverters to
# the next SI pin, until it reaches scan_out[k]. Every scan flop must lie
# on exactly one chain, and the last flop must not be a synchronizer's
# first stage.
proc chain_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      }
    }
  }
  return $loads
}

set on_chain {}
set longest 0
set chain_faults {}
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$k\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$length <= $flops} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set end "[$object getName] reached twice"
      break
    }
    dict set on_chain [$object getName] $k
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k ends at '$end'"
  } elseif {$last ne "" && [string match *sync.stage1* [$last getName]]} {
    lappend chain_faults "chain $k ends on [$last getName]"
  }
  puts "chain $k: $length flops"
}
result [expr {![llength $chain_faults]}] "$chains chains from scan_in to scan_out [lrange $chain_faults 0 3]"
result [expr {[dict size $on_chain] == $flops}] "[dict size $on_chain] of $flops scan flops on a chain"
result [expr {$longest > 0 && $longest <= 2000}] "longest chain $longest flops (limit 2,000)"

# CLOCK GATES
# Each flop's clock is traced back through buffers and inverters; it must
# reach the output of a clock gate before it reaches the clock port.
set ungated {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} {
      set gated 1
      break
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  if {!$gated} {
    lappend ungated [$inst getName]
  }
}
result [expr {![llength $ungated]}] "[llength $ungated] of $flops flops without a clock gate above them [lrange $ungated 0 3]"

if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
