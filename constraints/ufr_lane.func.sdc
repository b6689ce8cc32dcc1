set input_budget 300
set output_budget 300
set lane_enable_budget 200

# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views carry a typical corner only, so their own delays are
# derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# FUNCTIONAL MODE
# Scan is off and every clock gate follows its enable in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
# The clock port gets no driving cell, since the timing views would count
# it into every arc.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ROW INPUT
set_input_delay {*}$outside -max $input_budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# WEIGHTS
set_input_delay {*}$outside -max $input_budget [get_ports {in_weight_valid in_weight[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_weight_valid in_weight[*]}]

# CONFIGURATION AND RESET
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n cfg_start cfg_coset[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_start cfg_coset[*]}]

# LANE ENABLE
# lane_en goes straight to the root clock gate, whose clock arrives at the
# lane pin one insertion delay ahead of the registers that the budget counts
# from. It gets only the station's own share (clock to output and about
# 100 um of wire) so that the lane keeps that insertion delay.
set_input_delay {*}$outside -max $lane_enable_budget [get_ports lane_en]
set_input_delay {*}$outside -min 0 [get_ports lane_en]

# DRAIN AND RESULTS
set_input_delay {*}$outside -max $input_budget [get_ports acc_drain]
set_input_delay {*}$outside -min 0 [get_ports acc_drain]
set_output_delay {*}$outside -max $output_budget [get_ports {acc_valid acc_data[*] lane_idle}]
set_output_delay {*}$outside -min 0 [get_ports {acc_valid acc_data[*] lane_idle}]

# SCAN
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
