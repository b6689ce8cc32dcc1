yosys -import

source $::env(SETUP)
source $::env(FLOW_DIR)/common/platform.tcl
set out $::env(BLOCK_DIR)
file mkdir $out/reports

# LIBRARIES
set map_libs [platform_libs slow $synth_vt]
foreach lib [platform_libs slow $vt_flavours] {
  read_liberty -lib $lib
}
foreach lib [concat $macro_libs $block_libs] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# REGISTER NAMES
# Registers are named after their RTL signals before optimization merges
# them with aliases, so that equivalence finds them by name.
yosys proc
flatten
opt_clean
yosys rename -wire t:\$dff
select -set register_outputs t:\$dff %co:+\[Q\] w:* %i
setattr -set keep 1 @register_outputs

# GENERIC SYNTHESIS
# A setup may keep state machines in their RTL encoding (synth_keep_fsm).
set fsm_args {}
if {[info exists synth_keep_fsm] && $synth_keep_fsm} {
  set fsm_args -nofsm
}
synth -top $design -flatten -booth -run :fine {*}$fsm_args

# FULL ADDERS
# A setup may name the sources whose three-input sums and majorities become
# FAx1 cells (full_adder_sources). ABC maps single-output cells only, so
# they are mapped here and ABC sees them as boundaries. Everything but the
# adds is mapped to gates first, so that extract_fa never reads the last
# step of a carry tree as a full adder, which would make it a ripple chain.
if {[info exists full_adder_sources]} {
  techmap t:\$alu t:\$macc* t:\$lcu %u %u %n
  opt -fast
  set sources {}
  foreach source $full_adder_sources {
    lappend sources a:src=*$source:*
  }
  extract_fa -fa {*}$sources
  opt_clean
  splitnets t:\$fa %x1 w:* %i

  # ADDER POLARITY
  # Each adder is counted by its height above the last adder of its tree.
  # Those at even heights take the inverting form, so that an adder that
  # feeds the next level down needs no inverter in between.
  set height 1
  select -set height_1 t:\$fa
  while {1} {
    set next [expr {$height + 1}]
    select -set inputs @height_$height %ci1:+\$fa\[A,B,C\] t:\$fa %d
    select -set height_$next @inputs %ci1:+\$fa\[X,Y\] t:\$fa %i
    regexp {(\d+) objects} [tee -q -s result.string select -count @height_$next] -> count
    if {$count == 0} {
      break
    }
    set height $next
  }
  set inverting {}
  for {set level 2} {$level <= $height} {incr level 2} {
    lappend inverting @height_$level @height_[expr {$level + 1}] %d
  }
  if {[llength $inverting]} {
    chtype -set \$__fa_inverted {*}$inverting
  }
  techmap -map $::env(FLOW_DIR)/common/full_adders.v

  # SLVT ADDERS
  # Adders in the logic cones of the named registers (fast_adder_registers)
  # take SLVT. The cones grow one step at a time and stop at flops.
  if {[info exists fast_adder_registers]} {
    set registers {}
    foreach pattern $fast_adder_registers {
      lappend registers w:$pattern
      if {[llength $registers] > 1} {
        lappend registers %u
      }
    }
    select -set boundary t:\$_*DFF*_ t:fake* %u
    select -set cone {*}$registers %ci1:+\[Q\] %ci1:+\[D\]
    set size 0
    while {1} {
      select -set cone @cone %ci1 @boundary %d
      regexp {(\d+) objects} [tee -q -s result.string select -count @cone] -> count
      if {$count == $size} {
        break
      }
      set size $count
    }
    chtype -map FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL @cone
  }
}

# CARRY TREES
# Kogge-Stone trees are about half as deep as the stock Brent-Kung ones and
# take about three times the cells. A setup that names the sources of its
# critical adds (prefix_adder_sources) gets them there only and Brent-Kung
# trees elsewhere. Without that setting every add is Kogge-Stone.
if {[info exists prefix_adder_sources]} {
  set sources {}
  foreach source $prefix_adder_sources {
    lappend sources a:src=*$source:*
  }
  if {[llength $sources]} {
    select -set prefix_sources {*}$sources
    techmap -map +/techmap.v -map +/choices/kogge-stone.v t:\$alu @prefix_sources %i
  }
  synth -top $design -run fine: -noabc
} else {
  synth -top $design -run fine: -extra-map +/choices/kogge-stone.v -noabc
}
opt_clean -purge
yosys rename -wire t:\$_*DFF*

# The output names have done their work once the flops carry them. Kept,
# each would cost an inverter from QN that nothing reads. Outputs split for
# the full adders are found again through the flops.
setattr -unset keep @register_outputs t:\$_*DFF*_ %co:+\[Q\] w:* %i %u

# FLOPS
# Only flops with a scan twin are allowed, so every one can be swapped.
set seq_lib [lindex [platform_libs slow [lindex $vt_flavours 0]] end]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt

# LOGIC MAPPING
# ABC maps for delay with map, since its default area mapper turns the
# multipliers' carry trees back into chains of 20 AO cells. The target is
# the logic share of a cycle, which leaves out clock to output, setup,
# uncertainty and derates.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -D $logic_budget_ps -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize {D};dnsize {D}"
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L

# SCAN FLOPS
# SE goes to the scan enable port and SI to the flop's own QN, so that
# stitching only moves SI pins.
techmap -map $::env(FLOW_DIR)/common/scan_flops.v
set flops [tee -q -s result.string select -list t:SDFH*]
if {$scan_enable_port ne ""} {
  foreach path $flops {
    connect -nomap -port [lindex [split $path /] 1] SE $scan_enable_port
  }
}
opt_clean -purge
check -assert -mapped

# REPORTS
set stat_args $lib_args
if {[info exists fast_adder_registers]} {
  foreach lib [platform_libs slow SL] {
    lappend stat_args -liberty $lib
  }
}
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args
set counts {}
foreach line [split [tee -q -s result.string stat] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.]*\s*(\S+_ASAP7_75t_(L|SL|R)|fake\S+)$} $line -> count cell]} {
    dict incr counts $cell $count
  }
}
set handle [open $out/reports/synth_cells.txt w]
set kinds {flop {^SDF|^DFF} clock_gate {^ICG} macro {^fake} tie {^TIE} buffer {^BUF|^INV|^HB} logic {.}}
set by_kind {}
set by_vt {}
dict for {cell count} $counts {
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $cell]} {
      dict incr by_kind $kind $count
      break
    }
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> vt]} {
    dict incr by_vt $vt_name($vt) $count
  }
}
set total 0
dict for {kind count} $by_kind {
  incr total $count
}
puts $handle "cells $total"
dict for {kind count} $by_kind {
  puts $handle [format "kind %-10s %7d" $kind $count]
}
dict for {vt count} $by_vt {
  puts $handle [format "vt   %-10s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
