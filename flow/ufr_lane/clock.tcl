# CLOCK TREE SETTINGS
# Clock wires are estimated on M5, which has far less resistance than the
# platform's default clock estimate of 51 ohm per um.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The builder's dummy loads are left out. On the release 2.0 lane they were
# 357 cells (41.6 um2, half a point of utilization), and the tree built
# without them had slightly less skew at the registers.
set cts_args {-dont_use_dummy_load}

# CLOCK GATES
# The RVT gate of the wrapper takes 60 to 80 ps at the slow corner, and a
# flop sits behind three of them. The LVT gate of four times the drive takes
# 30 to 45 ps. An SRAM clock pin loads its gate with 25 fF, which the
# four-fold gate drives at about 100 ps of slew and the eight-fold one at
# about 50.
set clock_gate_cell ICGx4_ASAP7_75t_L
set sram_clock_gate_cell ICGx8DC_ASAP7_75t_L

# SRAM gates and early port registers are delayed in steps of one BUFx4
# until they arrive within 12 ps of the register mean.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 12

# REPAIR MARGINS
# Hold inside a block reads a few ps worse in flat timing than alone, so
# functional paths keep 20 ps. Shift paths keep 10, since each of the
# 4,874 chain links would otherwise take a delay cell more.
set setup_margin_ps 10
set hold_margin_ps 20
set shift_hold_margin_ps 10

# The chain heads' port paths lost about 15 ps of hold from global to
# detailed route in R33 (-4.6 ps at SS from scan_in[2] to u_in.port_addr,
# whose clock arrives 49 ps after the reference register), so the repair
# gives them 20 ps more than the clock's 8 ps.
set chain_head_hold_uncertainty_ps 28

# REPORTS
# lane_en drives the root gate and races the lane's own insertion delay.
set clock_enable_ports {lane_en}
