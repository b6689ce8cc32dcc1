# PROCS OF VIEWS.TCL
set script ""
set taking 0
set handle [open $::env(VIEWS_SCRIPT)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^proc (table_numbers|table_value|output_table_lines) } $line]} {
    set taking 1
  }
  if {$taking} {
    append script $line "\n"
    if {[regexp {^\}} $line] && [info complete $script]} {
      eval $script
      set script ""
      set taking 0
    }
  }
}
close $handle
if {[info procs output_table_lines] eq ""} {
  error "$::env(VIEWS_SCRIPT) has no output_table_lines"
}

# OUTPUTS
# Each output is taken with the capacitance that its pin carries.
set handle [open $::env(OUTPUT_TABLES_LIB)]
set lines [split [read $handle] "\n"]
close $handle
set own_caps {}
set pin ""
set direction ""
foreach line $lines {
  if {[regexp {^\s*(bus|bundle)\s*\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set direction ""
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^\s*capacitance\s*:\s*([^;]*);} $line -> value]} {
    dict set own_caps $pin $value
  }
}

lassign [output_table_lines $lines $own_caps] lines untimed
set handle [open $::env(OUTPUT_TABLES_OUT) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "OUTPUT_TABLES [dict size $own_caps] outputs tabulated again, [llength $untimed] without arcs"
