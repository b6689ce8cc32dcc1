proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {kind pattern} {flop {^SDF|^DFF} clock_gate {^ICG} tap {^TAPCELL} tie {^TIE} buffer {^BUF|^INV|^HB|^CKINV} logic {.}} {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
}

# Cell mix, SLVT share and utilization as sign-off counts them: cells,
# taps and macros over the core.
proc report_cells {file} {
  set block [ord::get_db_block]
  set kinds {}
  set flavours {}
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr kinds $kind
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {$kind in {macro tap}} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr flavours $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set handle [open $file w]
  puts $handle [format "cells %d" $cells]
  dict for {kind count} $kinds {
    puts $handle [format "kind %-10s %7d" $kind $count]
  }
  foreach vt {L SL R} {
    set count [expr {[dict exists $flavours $vt] ? [dict get $flavours $vt] : 0}]
    puts $handle [format "vt   %-10s %7d %6.2f%%" $::vt_name($vt) $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  if {$core_area > 0} {
    puts $handle [format "core_area_um2 %.1f" $core_area]
    puts $handle [format "utilization %.2f%%" [expr {100.0 * $cell_area / $core_area}]]
  }
  close $handle
  puts [read [set handle [open $file]]]
  close $handle
}

proc report_timing_summary {file} {
  set handle [open $file w]
  puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $handle
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file rootname $file].paths
  puts [read [set handle [open $file]]]
  close $handle
}

# Registers on port paths, found by following each port's net through
# buffers and inverters to the first register. Ports named in skip (the
# scan enable, which reaches every register) are left out.
proc port_registers {skip} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $cell]} {
          lappend registers [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $cell] && [$iterm isInputSignal] == ([$bterm getIoType] eq "INPUT")} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  lsort -unique $registers
}
