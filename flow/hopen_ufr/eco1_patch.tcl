package require json

set start_dir $::env(ECO_START_DIR)
set input_db $start_dir/6_final.odb
set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/hopen_ufr/clock.tcl
source $::env(FLOW_DIR)/hopen_ufr/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Global routing follows every change of this session, so that only the
# patch's nets get new guides.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# PATCH
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set prefix $::env(ECO_PREFIX)

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# The database keeps the netlist's bus brackets in instance names escaped.
proc find_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the start database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

# A leaf's signal may reach the patch's corner of the top over a tree of
# buffers and delay cells. The patch takes it from the net of that tree whose
# driver stands nearest the changed registers, as the old cones did, because
# a new load on the tree's root would add its wire to every path through it
# (the core reset reaches every register). An input port keeps its single
# buffer, so its own net is never taken.
proc copies_of {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  error "net [$net getName] has no driver"
}

proc leaf_net {leaf} {
  global root_x root_y
  set block [ord::get_db_block]
  if {[dict get $leaf kind] eq "net"} {
    set name [dict get $leaf name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$net eq "NULL"} {
      error "net $name is not in the start database"
    }
    set candidates [copies_of $net]
  } elseif {[dict get $leaf kind] eq "port"} {
    set bterm [$block findBTerm [dict get $leaf name]]
    if {$bterm eq "NULL"} {
      error "port [dict get $leaf name] is not in the start database"
    }
    set candidates [copies_of [$bterm getNet]]
    if {[llength $candidates] > 1} {
      set candidates [lrange $candidates 1 end]
    }
  } else {
    set iterm [find_iterm [dict get $leaf instance] [dict get $leaf pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::prefix[dict get $leaf instance]_[dict get $leaf pin]"]
      $iterm connect $net
    }
    set candidates [copies_of $net]
  }
  set best {}
  foreach net $candidates {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# The changed registers' centre, where the patch goes.
set xs {}
set ys {}
foreach root [dict get $patch roots] {
  if {![dict exists $root instance]} {
    continue
  }
  lassign [[find_iterm [dict get $root instance] [dict get $root pin]] getAvgXY] ok x y
  lappend xs $x
  lappend ys $y
}
set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# START RECORD
set before {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# NETS AND CELLS
# A reference is a new net of the patch, a leaf of the start database or a
# constant, which gets a tie cell of its own.
set nets {}
proc resolve {ref} {
  global nets patch block db prefix
  if {[dict exists $nets $ref]} {
    return [dict get $nets $ref]
  }
  lassign [split $ref :] kind name
  switch -- $kind {
    net {
      set net [odb::dbNet_create $block $name]
    }
    leaf {
      set net [leaf_net [dict get $patch leaves $name]]
    }
    const {
      set cell [dict get {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L} $name]
      set tie [odb::dbInst_create $block [$db findMaster $cell] ${prefix}tie_$name]
      set net [odb::dbNet_create $block ${prefix}const_$name]
      [$tie findITerm [dict get {0 L 1 H} $name]] connect $net
    }
    default {
      error "unknown reference $ref in the patch"
    }
  }
  dict set nets $ref $net
  return $net
}

set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master] for [dict get $cell name]"
  }
  lappend new_cells [odb::dbInst_create $block $master [dict get $cell name]]
}
foreach cell [dict get $patch cells] inst $new_cells {
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [resolve $ref]
  }
}

# ROOTS
# Each changed register input leaves its old driver for the patch's net.
set old_root_nets {}
foreach root [dict get $patch roots] {
  if {![dict exists $root instance]} {
    error "the patch changes an output port ([dict get $root port]), which this stage does not rewire"
  }
  set iterm [find_iterm [dict get $root instance] [dict get $root pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_root_nets $old
    $iterm disconnect
  }
  $iterm connect [resolve [dict get $root net]]
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}tie_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "ECO patch: [llength $new_cells] cells added, [llength [dict get $patch roots]] register inputs moved to them"

# DEAD CELLS
# Cells of the old cones that drive nothing now are removed, back from the
# roots' old nets, and so are nets left without pins.
proc has_load {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set touched_nets {}
set queue {}
foreach net $old_root_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_load $net]} {
    dict set touched_nets [$net getName] 1
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {logic buffer}} {
      continue
    }
    set outputs_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  } else {
    dict set touched_nets [$net getName] 1
  }
}
puts "ECO patch: [llength $removed] cells of the old cones removed"

# NET LIST TO ROUTE
# Every net on a new cell, and every old net that lost or gained a pin.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# PLACEMENT
# A new cell starts at the centre of the placed pins on its nets, a resized
# or repair cell where it stands, and each is legalized with every other
# cell LOCKED. Fill is taken out only in a window
# around the new cells and put back where no new cell covers it.
set fill_window_um 10
proc place_new_cells {cells} {
  global block fill_window_um
  set unplaced {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      lappend unplaced $inst
    }
  }
  foreach pass {1 2 3} {
    foreach inst $unplaced {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner ne $inst && ([$owner getPlacementStatus] ne "NONE" || $pass > 1)} {
            lassign [$other getAvgXY] ok x y
            if {$ok} {
              lappend xs $x
              lappend ys $y
            }
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }

  set window [expr {int($fill_window_um * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set fill_removed {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement [list $fill_window_um $fill_window_um]

  set restored 0
  foreach record $fill_removed {
    lassign $record name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus LOCKED
      lappend held $fill
      incr restored
    }
  }
  # The placer reads the database again, with the fill put back, so that
  # the gap fill later sees it.
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "ECO placement: [llength $cells] cells placed, $restored of [llength $fill_removed] fill cells around them put back"
}
place_new_cells $new_cells

# PARASITICS
# The start database's extraction is exact for every net that keeps its
# wires. Nets that the patch made or changed are estimated from placement
# once the first repair has touched them, so slack is read after it.
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

source $::env(FLOW_DIR)/hopen_ufr/eco1_slacks.tcl
proc report_slacks {stage} {
  puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $stage {*}[worst_slacks]]
}
write_db $out/7_1_placed.odb

# REPAIR
# Only what is violated is repaired, with no margin, so that paths of the
# start database, which meet every limit as extracted, are left alone.
# The lanes' extra hold uncertainty of the main flow is left out for the
# same reason.
set hold_margin_ps 0
set shift_hold_margin_ps 0
unset block_hold_uncertainty_ps
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
repair_design
report_slacks "placed patch"
repair_timing -setup -sequence sizeup,swap,buffer -skip_buffer_removal -skip_gate_cloning
repair_hold
set repaired {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend repaired $inst
  } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[dict exists $before $name]} {
      lappend repaired $inst
    }
  }
}
puts "ECO repair: [llength $repaired] cells added or resized in the start database's cells, $resized resized in all"
if {[llength $repaired]} {
  place_new_cells $repaired
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
report_slacks "repaired patch"

# GAPS
set gap_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix ${prefix}fill_ $gap_fill_cells
check_placement -verbose
global_connect

# RECORD
set handle [open $out/7_1_patch_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle
set handle [open $out/7_1_patch_removed.txt w]
foreach record $removed {
  puts $handle $record
}
close $handle
puts "ECO patch: [dict size $touched_nets] nets to route"

# GLOBAL ROUTE
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO patch: wires of $destroyed nets destroyed"
set congestion_report $out/reports/7_1_patch_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "incremental global route has overflow, see $congestion_report"
}
report_cells $out/reports/7_1_patch_cells.txt
write_db $out/7_1_patch.odb
