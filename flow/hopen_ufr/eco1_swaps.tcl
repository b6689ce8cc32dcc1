set input_db $::env(BLOCK_DIR)/7_2_route.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_2_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out/7_2_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

source $::env(FLOW_DIR)/hopen_ufr/eco1_slacks.tcl
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "ECO routed patch, extracted: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup $hold_fast $hold_slow]

# HOLD
# After the route only a swap between Vt flavours of the same metal can be
# made, which keeps every wire, and no hold fix is of that kind.
if {min($hold_fast, $hold_slow) < 0} {
  error "the routed patch misses hold, which a Vt swap cannot repair"
}

# SETUP BY VT SWAP
# SLVT is allowed for this repair alone, on the failing paths.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$setup < 0} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  repair_timing -setup -sequence vt_swap -skip_buffer_removal -skip_gate_cloning
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the Vt repair added $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_base
    regsub {_ASAP7_75t_(L|SL|R)$} $new {} new_base
    if {$old_base ne $new_base} {
      error "the Vt repair resized $name from $old to $new"
    }
    lappend swaps [list $name $new]
  }
}
set handle [open $out/7_3_swaps.txt w]
foreach swap $swaps {
  puts $handle $swap
}
close $handle
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "ECO Vt swaps: %d, then setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" [llength $swaps] $setup $hold_fast $hold_slow]
if {$setup < 0 || min($hold_fast, $hold_slow) < 0} {
  error "the routed patch misses timing after Vt swaps"
}
