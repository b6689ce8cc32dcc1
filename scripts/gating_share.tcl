set limit_pct 90.0
set flop_pattern {^(DFF|SDF|DHL|DLL)}
set gate_pattern {^ICG}

# DESIGN
# GATING_DB is a database or a netlist. A netlist is read with the kit's
# LEF views, and a top netlist needs the lane's LEF beside them.
proc open_design {path top} {
  if {![file readable $path]} {
    puts "cannot read $path"
    puts FAIL
    exit 1
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $kit/$macro.lef
  }
  if {[info exists ::env(GATING_LANE_LEF)]} {
    read_lef $::env(GATING_LANE_LEF)
  }
  read_verilog $path
  link_design $top
}

# Every flop clock pin is reached from the input ports through buffers,
# inverters, other cells and clock gates. A flop counts as gated when every
# path to its clock pin passes a gate output. Block pins are reported apart.
proc trace_clocks {block} {
  global flop_pattern gate_pattern
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
      lappend pending [list [$bterm getNet] 0]
    }
  }
  set flops {}
  set blocks {}
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net gated
    set pending [lrange $pending 0 end-1]
    set key "[$net getName] $gated"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict lappend blocks [$inst getName] $pin $gated
      } elseif {[regexp $flop_pattern $cell]} {
        if {$pin eq "CLK"} {
          dict lappend flops [$inst getName] $gated
        }
      } elseif {[regexp $gate_pattern $cell]} {
        if {$pin eq "CLK"} {
          set output [$inst findITerm GCLK]
          if {[$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] 1]
          }
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated]
          }
        }
      }
    }
  }
  return [list $flops $blocks]
}

# Data inputs reach flops only at D, SI and SE, so the trace from every
# input finds the clock pins alone.
proc count_level {block} {
  global flop_pattern
  lassign [trace_clocks $block] reached blocks
  set total 0
  set gated 0
  set unclocked 0
  foreach inst [$block getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr total
    set name [$inst getName]
    if {![dict exists $reached $name]} {
      incr unclocked
    } elseif {[lsearch [dict get $reached $name] 0] < 0} {
      incr gated
    }
  }
  return [list $total $gated $unclocked $blocks]
}

set path $::env(GATING_DB)
open_design $path [expr {[info exists ::env(GATING_TOP)] ? $::env(GATING_TOP) : "hopen_ufr"}]
set block [ord::get_db_block]
lassign [count_level $block] total gated unclocked blocks
set design [$block getName]
puts "FIGURE ${design}_flops $total"
puts "FIGURE ${design}_gated_flops $gated"
puts "FIGURE ${design}_unclocked_flops $unclocked"

# LANE COPIES
# The top holds the lanes as blocks. Each copy whose clock pin the trace
# reaches adds the lane's own count, and a copy reached only behind a top
# gate adds all its flops as gated.
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ufr_lane"} {
    incr copies
  }
}
if {$copies > 0} {
  if {![info exists ::env(GATING_LANE_DB)]} {
    puts "the top holds $copies lanes, and GATING_LANE_DB names no lane database"
    puts FAIL
    exit 1
  }
  set lane_db [odb::dbDatabase_create]
  set lane_path $::env(GATING_LANE_DB)
  if {![file readable $lane_path] || [file extension $lane_path] ne ".odb"} {
    puts "cannot read the lane database $lane_path"
    puts FAIL
    exit 1
  }
  odb::read_db $lane_db $lane_path
  set lane_block [[$lane_db getChip] getBlock]
  lassign [count_level $lane_block] lane_total lane_gated lane_unclocked
  puts "FIGURE lane_flops $lane_total"
  puts "FIGURE lane_gated_flops $lane_gated"
  puts "FIGURE lanes $copies"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ufr_lane"} {
      continue
    }
    set name [$inst getName]
    set arrivals {}
    if {[dict exists $blocks $name]} {
      foreach {pin state} [dict get $blocks $name] {
        if {$pin eq "core_clk"} {
          lappend arrivals $state
        }
      }
    }
    incr total $lane_total
    if {[llength $arrivals] == 0} {
      puts "lane $name: clock pin not reached from a port"
      incr unclocked $lane_total
    } elseif {[lsearch $arrivals 0] < 0} {
      incr gated $lane_total
    } else {
      incr gated $lane_gated
    }
  }
}

# SHARE
if {$total == 0} {
  puts "no flops found in $path"
  puts FAIL
  exit 1
}
set share [expr {100.0 * $gated / $total}]
puts "FIGURE gated_flops $gated"
puts "FIGURE all_flops $total"
puts [format "FIGURE clock_gating_pct %.2f" $share]
if {$share < $limit_pct} {
  puts [format "FAIL clock gating %.2f%% below %.0f%%" $share $limit_pct]
  exit 1
}
puts PASS
