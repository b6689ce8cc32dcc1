# Worst slacks of an ECO stage: setup at the slow corner in the functional
# mode, and hold at the fast and slow corners with scan enable and test mode
# left free, so that shift paths count too. Returns {setup hold_fast hold_slow}.
proc worst_slacks {} {
  global test_ports
  set setup [worst_slack -max -corner slow]
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  set hold_fast [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  list $setup $hold_fast $hold_slow
}
