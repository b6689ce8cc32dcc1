set input_db $::env(BLOCK_DIR)/6_final.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/ufr_lane/clock.tcl
source $::env(FLOW_DIR)/common/fill.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# MISSES ON THE ROUTED LANE
# Hold is judged with the test controls free, as the repair sees it.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
puts [format "ECO setup %.1f ps, hold %.1f ps on the extracted lane" $setup_slack $hold_slack]

# REPAIR ROUND
# Cells that the repair adds, resizes or moves lose the wires of their nets,
# so that the incremental global route and the detailed router take those
# nets again and leave the rest as they are.
set block [ord::get_db_block]
if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_hold
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "ECO rerouting $touched nets"
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  source $::env(FLOW_DIR)/common/cut_keepout.tcl
  set cut_keepouts [add_cut_keepouts $block $cut_keepout_cells $cut_keepout_grow_um]
  detailed_route -output_drc $out/reports/7_eco_drc.rpt -verbose 1
  remove_cut_keepouts $cut_keepouts
} else {
  puts "ECO nothing to repair"
}

write_db $out/7_eco.odb
