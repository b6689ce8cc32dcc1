set level $::env(HANDOFF_LEVEL)
set timing_corners {slow}
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/platform.tcl

# INSTANCES WITH A TIMING MODEL
# Taps, fill and decaps have no timing model and stay out of the netlist.
read_db $::env(HANDOFF_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [platform_libs slow $vt_flavours] $macro_libs $block_libs] {
  read_liberty $lib
}
set handle [open $::env(HANDOFF_INSTANCES) w]
set count 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {[get_lib_cells -quiet */$master] eq ""} {
    continue
  }
  puts $handle "[$instance getName] $master"
  incr count
}
close $handle
puts "LAYOUT $count instances with a timing model"
