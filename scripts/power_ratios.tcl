# DESIGN
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

# CLOCKS
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set reference_clock [get_clocks [lindex $::env(POWER_CLOCKS) 0]]

# PARASITICS
# Every lane instance takes the lane's own extraction under its path.
set lanes [get_cells -filter "ref_name == $::env(POWER_LANE)" *]
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
  }
}

# ACTIVITY
# Lane nets take the activity of the gate-level replay at their drivers. In
# the top, flop outputs, clock gate outputs, macro outputs and input ports
# take the activity of the RTL run, and the tool propagates it through the
# rest. Macro lines name every signal of the macro's model, and only outputs
# are kept. The tool takes no activity on a macro output, so it is set on
# the pins that the output drives. Any other name that the netlist lacks is
# counted as missing.
set annotated 0
set missing 0
set checks {}
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  lassign [split $line " "] kind name activity duty
  set targets {}
  switch $kind {
    port {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        incr missing
        continue
      }
      set_power_activity -input_ports $port -activity $activity -duty $duty -clock $reference_clock
      incr annotated
      continue
    }
    check {
      lappend checks $name $activity
      continue
    }
    net {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        incr missing
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(POWER_MACROS)} {
          lappend targets $pin
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![get_property $load is_hierarchical]} {
            lappend targets $load
          }
        }
      }
    }
    macro {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
          lappend targets $load
        }
      }
    }
    default {
      set targets [get_pins -quiet $name]
      if {$targets eq ""} {
        incr missing
        continue
      }
    }
  }
  foreach pin $targets {
    set_power_activity -pins $pin -activity $activity -duty $duty -clock $reference_clock
  }
  if {[llength $targets]} {
    incr annotated
  }
}
close $activity_file
puts "POWER annotated $annotated"
puts "POWER missing $missing"

# POWER
puts "POWER DESIGN"
report_power -digits 6
puts "POWER INSTANCES"
set macros {}
foreach name $::env(POWER_MACROS) {
  set macros [concat $macros [get_cells -hierarchical -filter "ref_name == $name" *]]
}
report_power -digits 6 -instances [concat $lanes $macros]

# PROPAGATION CHECK
# Nets that keep their RTL name and are driven by propagated logic compare
# the propagated toggle rate with the RTL's.
set period_s [expr {[lindex $::env(POWER_CLOCKS) 1] * 1e-12}]
set compared 0
set rtl_sum 0.0
set propagated_sum 0.0
foreach {name activity} $checks {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated"} {
      incr compared
      set rtl_sum [expr {$rtl_sum + $activity}]
      set propagated_sum [expr {$propagated_sum + $density * $period_s}]
    }
  }
}
puts "POWER check $compared $rtl_sum $propagated_sum"
puts "POWER END"
