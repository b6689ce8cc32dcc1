set input_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]
set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# CONSTRAINTS
# A name in an SDC that matches nothing shows as an STA warning between
# the SDC markers of this log, which make reads after the run.
foreach sdc [concat $sdc_func $sdc_signoff] {
  puts "SDC $sdc"
  read_sdc $sdc
}
puts "SDC END"
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $out/reports/unconstrained.txt
set handle [open $out/reports/unconstrained.txt]
set text [read $handle]
close $handle
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
result [expr {$unconstrained == 0}] "$unconstrained unconstrained register endpoints"

# check_setup passes over a port that has no delay at all, so the paths to
# every output and from every input are looked at as well.
set loose_ports {}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -unconstrained] {
    if {[$end is_unconstrained]} {
      lappend loose_ports [get_full_name $port]
    }
  }
}
foreach port [all_inputs -no_clocks] {
  foreach end [find_timing_paths -from $port -unconstrained] {
    if {[$end is_unconstrained]} {
      lappend loose_ports [get_full_name $port]
    }
  }
}
set loose_ports [lsort -unique $loose_ports]
result [expr {![llength $loose_ports]}] "[llength $loose_ports] ports with unconstrained paths [lrange $loose_ports 0 5]"
check_setup -verbose -generated_clocks -loops -multiple_clock -no_clock > $out/reports/check_setup.txt
result [expr {[file size $out/reports/check_setup.txt] == 0}] "check_setup clean otherwise"

# The shift constraints are read last, over the functional ones, only to
# find names that match nothing.
puts "SDC $sdc_shift"
read_sdc $sdc_shift
puts "SDC END"

# MACROS
# A pin is on track when its centre lies on a track of its layer across
# that layer's direction.
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set off {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        if {$centre ni $tracks} {
          lappend off [[$iterm getMTerm] getName]
        }
      }
    }
  }
  return $off
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}}] "$name placed ([$inst getPlacementStatus])"
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  result [expr {[llength [off_track_pins $inst]] == 0}] "$name signal pins on the tracks of their layers [lrange [off_track_pins $inst] 0 3]"
  set master [$inst getMaster]
  set allowed [expr {[$master getSymmetryR90] ? {R0 R90 R180 R270 MX MY MXR90 MYR90} : {R0 R180 MX MY}}]
  result [expr {[$inst getOrient] in $allowed}] "$name orientation [$inst getOrient] allowed by its LEF"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      result 0 "$name overlaps [$other getName]"
    }
  }
}
result [expr {![catch {check_placement -verbose} message]}] "check_placement $message"

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open_supplies]}] "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 3]"
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid $net $message"
}

if {$failures} {
  puts "CI_CHECKS FAIL ($failures)"
  exit 1
}
puts "CI_CHECKS PASS"
