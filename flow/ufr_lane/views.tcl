source $::env(FLOW_DIR)/ufr_lane/setup.tcl
source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# DATABASE
read_db $::env(VIEW_DB)

# LIBERTY
# Only this corner is loaded. With several corners in one session the fast
# view takes the slow clock-to-output and hides hold misses at the top.
foreach lib [concat [platform_libs $corner $vt_flavours] $macro_libs] {
  read_liberty $lib
}

# CONSTRAINTS
# A database from the clock tree on has a built tree, so the clock is
# propagated and the port budgets count from the real arrival.
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "place"}]
read_sdc $sdc_func

# One view serves both modes of the top, so scan enable and test mode are
# left free and the shift arcs through the scan pins stay in the model.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The model adds an output's set_load to every point of its delay table, and
# the top counts its own wires and pins on top, so the port load is cleared.
# A clock drive would go into every arc the same way.
set_load 0 [all_outputs]
set_input_transition 0 [get_ports core_clk]

# PARASITICS
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
set view_lib $view_dir/${design}_$corner_tag.lib
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_lib

# The model carries the lane's clock insertion as clock tree path arcs, taken
# from the database's clock nets. Before the lane has a tree those nets are
# unbuffered and the arcs read several nanoseconds, so a view from placement
# drops them and the lane is clocked ideally, like the top's own registers.
if {$::env(VIEW_STAGE) eq "place"} {
  set handle [open $view_lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group {}
    }
    if {$depth > 0 || [regexp {^\s*timing\(\) \{} $line]} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $view_lib w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}

# ABSTRACT
# Every layer that the lane uses is blocked whole, so the top routes over the
# lane on M7 only.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
