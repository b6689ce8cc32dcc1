set stage 5_route
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}
set input_db $::env(BLOCK_DIR)/$stage.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl

# PARASITICS
# Extracted in a session of its own, since extraction drops the router's
# patches from the database that the repair round writes out.
set spef [dict get {5_route 5_2_eco_routed.spef 5_2_eco 5_2_eco.spef} $stage]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$spef

# SLACK
# Read as in eco.tcl: setup at the slow corner in func, hold at both corners
# with the test controls free.
foreach corner $timing_corners {
  read_spef -corner $corner $out/$spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set setup [worst_slack -max -corner slow]
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "ECO extracted %s: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $stage $setup $hold_fast $hold_slow]
