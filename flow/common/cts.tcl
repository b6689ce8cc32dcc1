set input_db $::env(BLOCK_DIR)/3_place.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
read_sdc $sdc_func
source $::env(FLOW_DIR)/common/signoff_sdc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set cts_args {}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 10
set hold_margin_ps 0
set setup_margin_ps 0
source $::env(FLOW_DIR)/$design/clock.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the net for the build
# and joined again after it, so each SRAM hangs on a net of the register tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [get_property $pin is_clock]} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK GATE SIZE
# The RTL instantiates the smallest gate. Where clock.tcl names stronger
# ones of the same function, every gate takes the first and a gate that
# drives an SRAM clock pin the second.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
if {[info exists clock_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }
  set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate_cell]
  foreach {iterm net} $sram_clock_pins {
    [net_driver $net] swapMaster $sram_gate_master
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable {*}$cts_args
foreach {iterm net} $sram_clock_pins {
  $iterm connect $net
}
set_propagated_clock [all_clocks]

# CLOCK TREE EDITS
proc branch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc branch_delay_buffer {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {[llength [branch_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc remove_branch_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_names} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
# DELAY BUFFERS
# The builder balances latency with strings of its largest tree buffer. The
# release 2.0 lane held 46 such BUFx12 a lane, most of them above the unit
# gates, and they drew 0.26 mW of the lane's 0.99 mW when idle (R38). Each
# takes the tree's delay step buffer instead. A BUFx4 string is slower than
# a BUFx12 one at the slow corner, which left the registers behind a
# ten-stage string 49 ps after the mean, so each string is shortened again
# until its end arrives within half a stage of its arrival before.
proc delay_string {last} {
  set string [list $last]
  while {1} {
    set driver [net_driver [[[lindex $string 0] findITerm A] getNet]]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]
        || [llength [branch_loads [[$driver findITerm Y] getNet]]] != 1} {
      return $string
    }
    set string [linsert $string 0 $driver]
  }
}

estimate_parasitics -placement
set string_ends {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set loads [branch_loads [[$inst findITerm Y] getNet]]
  if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  dict set string_ends [$inst getName] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set resized 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [$inst getMaster] ne $delay_master} {
    $inst swapMaster $delay_master
    incr resized
  }
}
estimate_parasitics -placement
set shortened 0
dict for {name before} $string_ends {
  while {1} {
    set string [delay_string [$block findInst $name]]
    if {[llength $string] < 2} {
      break
    }
    set first [lindex $string 0]
    set start [get_property [get_pins [$first getName]/A] arrival_max_rise]
    set after [get_property [get_pins $name/Y] arrival_max_rise]
    set step [expr {($after - $start) / [llength $string]}]
    if {$after - $before <= $step / 2} {
      break
    }
    remove_branch_buffer $first
    estimate_parasitics -placement
    incr shortened
  }
}
puts "Delay buffers resized to $clock_delay_buffer: $resized, taken out of their strings: $shortened"

estimate_parasitics -placement
set register_arrival [register_mean]

# SRAM GATE ARRIVAL
# A gate that clocks only an SRAM has no tree below it, yet the builder may
# clock it with the unit gates, one subtree ahead of the registers. Buffers
# go in ahead of such a gate until its SRAM clock pin arrives within one
# step of the registers' mean, as a register of the same tree would.
# Buffer and net names take numbers of their own, so they must differ in
# their stem, or a buffer and a net can share a name in the netlist.
#
# The builder's latency balancing can also put a string of delay buffers on
# a branch that feeds such a gate alone, because the gate had no sinks
# during the build. One lane SRAM was clocked 342 ps after the registers,
# which took 415 hold buffers. Delay buffers on the gate's own branch are
# taken out again until the SRAM is within one step of the mean.
foreach {iterm net} $sram_clock_pins {
  set gate [net_driver $net]
  set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set location [$gate getLocation]
  set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  while {[get_property $sram_pin arrival_max_rise] > $register_arrival + $clock_delay_step_ps} {
    set buffer [branch_delay_buffer $gate]
    if {$buffer eq ""} {
      break
    }
    remove_branch_buffer $buffer
    estimate_parasitics -placement
  }
  while {[get_property $sram_pin arrival_max_rise] < $register_arrival - $clock_delay_step_ps} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$gate getName]/CLK] -location $location \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
  }
  puts [format "SRAM clock %s arrives at %.1f ps, registers at %.1f ps" [get_full_name $sram_pin] \
    [get_property $sram_pin arrival_max_rise] $register_arrival]
}

# LATE PORT REGISTERS
# Registers on port paths must stay near the mean clock arrival, which the
# port budgets count from. The builder's latency balancing put delay
# buffers ahead of some of their gates (six ahead of u_in.g_row[5]'s),
# which clocked them up to 19 ps after the mean at the slow corner. A delay
# buffer whose subtree clocks port registers only is taken out while that
# brings those registers nearer the mean, the smallest subtree first, so
# that a buffer shared with registers near the mean stays. This follows the
# SRAM gates: run ahead of them, it left four weight gates late and took 76
# hold buffers on in_weight instead of 42.
proc clock_subtree {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return {}
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

set port_clock_pins {}
foreach name [port_registers $test_ports] {
  dict set port_clock_pins $name [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
}
while {1} {
  set late {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set registers [clock_subtree [[$inst findITerm Y] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set arrival 0.0
    foreach name $registers {
      if {![dict exists $port_clock_pins $name]} {
        set arrival ""
        break
      }
      set arrival [expr {$arrival + [get_property [dict get $port_clock_pins $name] arrival_max_rise]}]
    }
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival / [llength $registers]}]
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {$arrival > $register_arrival + $delay / 2} {
      lappend late [list [llength $registers] $inst $arrival]
    }
  }
  if {[llength $late] == 0} {
    break
  }
  lassign [lindex [lsort -integer -index 0 $late] 0] count buffer arrival
  puts [format "Delay buffer %s taken out, its %d port registers arrive at %.1f ps, registers at %.1f ps" \
    [$buffer getName] $count $arrival $register_arrival]
  remove_branch_buffer $buffer
  estimate_parasitics -placement
  set register_arrival [register_mean]
}

# EARLY PORT REGISTERS
# Where the builder clocks port registers early on a leaf net, buffers go in
# ahead of their clock pins until they are within one step of the mean.
set leaves {}
foreach name [port_registers $test_ports] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $leaves {
  while {1} {
    set arrival 0.0
    foreach pin $pins {
      set arrival [expr {$arrival + [get_property $pin arrival_max_rise] / [llength $pins]}]
    }
    if {$arrival >= $register_arrival - $clock_delay_step_ps} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins \
      -buffer_name port_clock_delay -net_name port_clock_delay_net
    estimate_parasitics -placement
  }
}
repair_clock_nets
detailed_placement
check_placement -verbose
global_connect
report_clock_latency -clock core_clk > $out/reports/4_1_tree_latency.txt

# PORT BUDGETS AGAINST THE TREE
# With the tree built, the SDC is read again so that every port delay
# counts from the mean clock arrival at the registers. The wires are
# estimated first, since the reference register is chosen when it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_DIR)/common/signoff_sdc.tcl
report_timing_summary $out/reports/4_1_tree_timing.txt

# SETUP REPAIR
# The functional case analysis stays, because a free scan enable would put
# every SE pin on a critical path from its port.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# HOLD REPAIR
repair_hold
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cells $out/reports/4_cts_cells.txt
report_timing_summary $out/reports/4_cts_timing.txt
report_clock_skew > $out/reports/4_cts_skew.txt
report_clock_latency -clock core_clk > $out/reports/4_cts_latency.txt

write_db $out/4_cts.odb
