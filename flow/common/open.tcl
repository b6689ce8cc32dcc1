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
