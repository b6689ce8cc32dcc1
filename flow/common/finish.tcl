set input_db $::env(BLOCK_DIR)/5_route.odb
if {[info exists ::env(FINISH_DB)]} {
  set input_db $::env(FINISH_DB)
}
source $::env(FLOW_DIR)/common/open.tcl

# FINAL DATABASE
# Database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
report_cells $out/reports/6_final_cells.txt
write_db $out/6_final.odb
write_def $out/6_final.def

# NETLIST
# Fill, decap and tap cells have no logic and stay out of the netlist. A
# hardened block stays as an instance of its own module.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/6_final.v

# PARASITICS
# The platform has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
