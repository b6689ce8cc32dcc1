source $::env(SETUP)
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
set out $::env(BLOCK_DIR)
file mkdir $out/reports
set_thread_count 4

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}

# A stage that repairs hold sets timing_corners to {slow fast} before it
# sources this file. The SRAM views have one corner and serve both, and a
# hardened block's fast view lies beside its slow one (NAME_FF.lib).
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
if {[llength $timing_corners] == 1} {
  foreach lib [concat [platform_libs $timing_corners $vt_flavours] $macro_libs $block_libs] {
    read_liberty $lib
  }
} else {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set corner_block_libs [string map [list _SS.lib _$tag.lib] $block_libs]
    foreach lib [concat [platform_libs $corner $vt_flavours] $macro_libs $corner_block_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
# A stage names either the database or the netlist that it starts from.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $input_netlist
  link_design $design
}

# CELL CHOICE
# RVT is read for the RTL's clock gates and the port drivers only.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_R]
if {"SL" ni $synth_vt} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl

# HOLD REPAIR
# Functional paths are repaired first, with the test controls held at 0.
# The scan flop's Liberty checks SI hold whatever SE is, so the chain links
# are kept out of that pass by a false path. The controls are then freed
# and the links repaired with a margin of their own. The kit's delay cells,
# barred elsewhere by the platform's list, are allowed here: a chain
# link short by 40 to 60 ps took three BUFx2 in a row without them.
#
# A hardened block's registers read a few ps less hold in flat timing than
# through the block's view, so a setup may give the block's clock pins a
# hold uncertainty of their own (block_hold_uncertainty_ps) for the repair.
#
# A chain's first flop takes SI from its scan_in port with no register in
# between, so the path's hold follows the flop's own clock arrival against
# the reference register, which moves with the detailed route. A setup may
# give these flops a hold uncertainty of their own too
# (chain_head_hold_uncertainty_ps).
#
# The other way round, flat timing read hold from the lanes' outputs into
# the top's registers worse than the top did through the lane's view, so a
# setup may give the registers behind a block's outputs, through buffers and
# inverters only, a hold uncertainty of their own as well
# (block_output_hold_uncertainty_ps).
proc block_output_registers {} {
  set pending [get_pins -of_objects [get_cells -of_objects [get_pins $::block_clock_pins]] -filter "direction == output"]
  set seen {}
  set clock_pins {}
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [get_property $cell is_hierarchical]} {
        continue
      }
      dict set seen $name 1
      set register_clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $register_clock]} {
        set clock_pins [concat $clock_pins $register_clock]
      } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
        set pending [concat $pending [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $clock_pins
}

# The same holds for setup into a block, so a setup may give the block's
# clock pins a setup uncertainty for the repairs (block_setup_uncertainty_ps).
proc block_setup_margin {} {
  if {[info exists ::block_setup_uncertainty_ps]} {
    set_clock_uncertainty -setup $::block_setup_uncertainty_ps [get_pins $::block_clock_pins]
  }
}

proc repair_hold {} {
  global test_ports hold_margin_ps shift_hold_margin_ps
  set block_pins {}
  if {[info exists ::block_hold_uncertainty_ps]} {
    set block_pins [get_pins $::block_clock_pins]
    set_clock_uncertainty -hold $::block_hold_uncertainty_ps $block_pins
  }
  set output_pins {}
  if {[info exists ::block_output_hold_uncertainty_ps]} {
    set output_pins [block_output_registers]
    puts "Registers behind block outputs: [llength $output_pins]"
    set_clock_uncertainty -hold $::block_output_hold_uncertainty_ps $output_pins
  }
  set head_pins {}
  if {[info exists ::chain_head_hold_uncertainty_ps]} {
    set other_ports {}
    foreach port [get_ports *] {
      if {![string match scan_in* [get_name $port]]} {
        lappend other_ports [get_name $port]
      }
    }
    foreach name [port_registers $other_ports] {
      lappend head_pins [get_pins $name/CLK]
    }
    set_clock_uncertainty -hold $::chain_head_hold_uncertainty_ps $head_pins
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  set chain_pins [get_pins -hierarchical */SI]
  set_false_path -hold -to $chain_pins
  repair_timing -hold -hold_margin $hold_margin_ps
  unset_path_exceptions -hold -to $chain_pins
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_timing -hold -hold_margin $shift_hold_margin_ps
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  set_dont_use $delay_cells
  if {[llength $block_pins]} {
    unset_clock_uncertainty -hold $block_pins
  }
  if {[llength $output_pins]} {
    unset_clock_uncertainty -hold $output_pins
  }
  if {[llength $head_pins]} {
    unset_clock_uncertainty -hold $head_pins
  }
}
