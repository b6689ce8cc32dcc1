set port_budget 3000
set crossing_bound 900

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT MODE
# Every flop takes SI while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate in shift, but it is timed as data and gets
# no case. OpenSTA passes no clock edge through a gate whose SE pin is held
# at 1, so a case would leave every register behind a gate untimed.

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# SCAN CHAINS
# The last two chains, 4*LANES and 4*LANES+1, hold the fabric-side flops.
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $last_chain - 1} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set fab_scan_inputs {}
set fab_scan_outputs {}
foreach chain [list [expr {$last_chain - 1}] $last_chain] {
  lappend fab_scan_inputs "scan_in\[$chain\]"
  lappend fab_scan_outputs "scan_out\[$chain\]"
}

# STREAM INPUT (fab_clk)
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fab_outside -max $port_budget $stream_inputs
set_input_delay {*}$fab_outside -min 0 $stream_inputs
set_output_delay {*}$fab_outside -max $port_budget [get_ports s_axis_tready]
set_output_delay {*}$fab_outside -min 0 [get_ports s_axis_tready]

# FABRIC SCAN (fab_clk)
set_input_delay {*}$fab_outside -max $port_budget [get_ports $fab_scan_inputs]
set_input_delay {*}$fab_outside -min 0 [get_ports $fab_scan_inputs]
set_output_delay {*}$fab_outside -max $port_budget [get_ports $fab_scan_outputs]
set_output_delay {*}$fab_outside -min 0 [get_ports $fab_scan_outputs]

# RESULT OUTPUT (core_clk)
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core_outside -max $port_budget $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max $port_budget [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# ERROR, TEST AND SCAN (core_clk)
set core_inputs [concat [get_ports {scan_en test_mode}] [get_ports $core_scan_inputs]]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [concat [get_ports err_protocol] [get_ports $core_scan_outputs]]
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RESET PINS
set reset_pins [get_ports {core_rst_n fab_rst_n}]
# Both reset pins are asynchronous, so they have no port budget, and feed
# only the first stage of their own synchronizer. The bound, just under the
# functional core period, keeps that wire short, so a reset reaches the
# synchronizer within one cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
# The synchronizer resolves a reset edge at any time, so its first stage has
# no hold requirement on these paths.
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
set sync_inputs [get_pins -hierarchical *stage1*/D]
set fifo_entries [get_cells -hierarchical u_fifo.g_entry*.stored*]
# The FIFO pointers (Gray coded) and the reset handshake between the two
# sides cross through ufr_sync. The bound, just under the functional core
# period, keeps the skew between Gray bits below one cycle of either clock,
# so the receiving side never sees two bits move at once.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
# The two synchronizer stages resolve any arrival, so these paths have no
# hold requirement.
set_false_path -hold -from [get_clocks fab_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
# FIFO entries are written on fab_clk and read by the core side only after
# the write pointer has passed its two synchronizer stages, at least two core
# cycles after the write. The same bound keeps the data settled well before
# it is used.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
# The entries are stable for the whole read, so the path has no hold
# requirement.
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
