# SCAN STITCHING
# Sourced by place.tcl after global placement, before the port buffers and
# the electrical repair, so that the new scan wires are buffered with the
# rest. Synthesis left every scan flop's SI on its own QN and every chain
# output tied low.
#
# scan_domains (from the setup) lists, for each clock port, the chains that
# its flops fill: {clock_port {chain ...}}. A chain ends at the port
# scan_out[k]. If that port is driven by a hardened block's scan output, the
# block's chain comes first, as synthesis wired it from scan_in[k], and the
# flops here follow the block's pin; otherwise they follow the port
# scan_in[k]. The block's pins thus keep their synthesized nets, and
# equivalence compares them.
#
# Each domain's clock nets are sorted by the mean x of their flops and cut
# into as many strips as it has chains, with about equal counts, at the end
# of a net. Each strip is walked in bands of scan_band_um up and down, one
# clock net after another, and the nets below one clock gate follow each
# other. The strips go to the chains in the order of their targets' x: the
# block pin, or else the output port. A chain starts at the end nearest its
# block pin, or ends at the end nearest its output port. No chain ends on a
# synchronizer's first stage.
# Every chain is written to reports/scan_chains.txt, head first, and the
# number of its flops at this level to reports/scan_summary.txt.

if {![info exists scan_band_um]} {
  set scan_band_um 5.0
}
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDefUnits]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock port that reaches a flop through buffers, inverters and clock
# gates, or "" if none does.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
              break
            }
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Timing-driven global placement may have buffered a port's net, so the
# search for the block pin that drives it passes back through buffers and
# inverters.
proc scan_block_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_sync_first {inst} {
  return [string match *sync.stage1* [$inst getName]]
}

# Flops of each clock port.
set scan_by_clock [dict create]
foreach inst [$scan_block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  dict lappend scan_by_clock $root $inst
}
set scan_domain_ports {}
foreach domain $scan_domains {
  lappend scan_domain_ports [lindex $domain 0]
}
dict for {root insts} $scan_by_clock {
  if {$root ni $scan_domain_ports} {
    error "[llength $insts] scan flops are clocked from '$root', which no scan domain names"
  }
}

set scan_list [open $out/reports/scan_chains.txt w]
set scan_summary [open $out/reports/scan_summary.txt w]
foreach domain $scan_domains {
  lassign $domain clock_port chains
  set flops [dict get $scan_by_clock $clock_port]
  set count [llength $flops]
  set nchains [llength $chains]

  # Targets: the block pin that drives the output port, or the port.
  set targets {}
  foreach k $chains {
    set in_port [$scan_block findBTerm "scan_in\[$k\]"]
    set out_port [$scan_block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan port $k missing"
    }
    set block_pin [scan_block_pin [$out_port getNet]]
    if {$block_pin ne ""} {
      set where [scan_pin_center $block_pin]
    } else {
      set where [scan_pin_center $out_port]
    }
    lappend targets [list $k $in_port $out_port $block_pin $where]
  }
  set targets [lsort -command {apply {{a b} {
    set d [expr {[lindex $a 4 0] - [lindex $b 4 0]}]
    if {$d == 0} { set d [expr {[lindex $a 4 1] - [lindex $b 4 1]}] }
    return [expr {$d < 0 ? -1 : ($d > 0 ? 1 : 0)}]
  }}} $targets]

  # Strips of whole clock nets. A link between two gated branches can see
  # their skew as a hold miss, and 44 of R36's 144 such links took a hold
  # buffer. Each cut therefore goes to the end of a net nearest the equal
  # count, and inside a net only where no end lies within a quarter chain,
  # which keeps every chain below one and a half times the mean.
  set by_clock_net [dict create]
  foreach inst $flops {
    dict lappend by_clock_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set nets {}
  dict for {net insts} $by_clock_net {
    set by_x {}
    set sum 0
    foreach inst $insts {
      set x [lindex [scan_center $inst] 0]
      lappend by_x [list $inst $x]
      incr sum $x
    }
    lappend nets [list [expr {$sum / [llength $insts]}] [lsort -integer -index 1 $by_x]]
  }
  set ordered {}
  set ends {}
  foreach item [lsort -integer -index 0 $nets] {
    foreach flop [lindex $item 1] {
      lappend ordered [lindex $flop 0]
    }
    lappend ends [llength $ordered]
  }
  set cuts {0}
  for {set s 1} {$s < $nchains} {incr s} {
    set target [expr {$s * $count / $nchains}]
    set cut $target
    set nearest [expr {$count / $nchains / 4}]
    foreach end $ends {
      if {$end > [lindex $cuts end] && $end < $count && abs($end - $target) <= $nearest} {
        set nearest [expr {abs($end - $target)}]
        set cut $end
      }
    }
    lappend cuts $cut
  }
  lappend cuts $count

  set band [expr {int($scan_band_um * $scan_dbu)}]
  for {set s 0} {$s < $nchains} {incr s} {
    set strip {}
    foreach inst [lrange $ordered [lindex $cuts $s] [expr {[lindex $cuts [expr {$s + 1}]] - 1}]] {
      lassign [scan_center $inst] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]

    # Flops on one clock net stay together, in the order in which the walk
    # meets the nets, and nets below one gate follow the first of them.
    set by_net [dict create]
    set by_gate [dict create]
    foreach item $strip {
      set inst [lindex $item 0]
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $by_net [$net getName]]} {
        set parent [$net getName]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set parent [[[[$iterm getInst] findITerm CLK] getNet] getName]
          }
        }
        dict set by_gate $parent [$net getName] {}
      }
      dict lappend by_net [$net getName] $inst
    }
    set order {}
    dict for {parent children} $by_gate {
      foreach net [dict keys $children] {
        lappend order {*}[dict get $by_net $net]
      }
    }

    lassign [lindex $targets $s] k in_port out_port block_pin where
    set near_end [expr {[llength $order] > 1 && [scan_distance [scan_center [lindex $order 0]] $where]
        < [scan_distance [scan_center [lindex $order end]] $where]}]
    if {$near_end == ($block_pin eq "")} {
      set order [lreverse $order]
    }
    # The last flop that is no synchronizer's first stage moves to the end.
    for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [scan_sync_first [lindex $order $i]]} {incr i -1} {
    }
    if {$i >= 0 && $i < [llength $order] - 1} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    if {[llength $order] && [scan_sync_first [lindex $order end]]} {
      error "chain $k can only end on a synchronizer's first stage"
    }

    # Wiring: SI of each flop from the QN ahead of it, and the port from
    # the last QN. The old port net, and the buffers on it, are left
    # without a load and go below. A block pin's net that still bears the
    # port's name is renamed, since a netlist writer would join the two.
    if {$block_pin ne ""} {
      set previous [$block_pin getNet]
      set block_name [[$block_pin getInst] getName]
    } else {
      set previous [$in_port getNet]
      set block_name ""
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$block_pin ne "" && [$old_net getName] eq [$out_port getName]} {
      $old_net rename scan_link_$k
    }
    puts $scan_list "chain $k clock $clock_port flops [llength $order] block [expr {$block_name eq {} ? {-} : $block_name}]"
    foreach inst $order {
      puts $scan_list "  [$inst getName]"
    }
    puts $scan_summary [format "chain %2d %-10s %5d flops %s" $k $clock_port [llength $order] \
      [expr {$block_name eq {} ? "to scan_out\[$k\]" : "after $block_name [[$block_pin getMTerm] getName]"}]]
  }
}
close $scan_list
close $scan_summary

# Tie cells, buffers and inverters left without a load go, along with
# their nets.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$scan_block getInsts] {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend outputs $net
        if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
puts "scan chains stitched: [exec cat $out/reports/scan_summary.txt]"
