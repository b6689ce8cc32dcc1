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
foreach lib [concat [platform_libs slow $vt_flavours] $macro_libs $block_libs] {
  read_liberty $lib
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
