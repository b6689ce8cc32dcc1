# CLOCK TREE SETTINGS
# Clock wires are estimated on M5, which has far less resistance than the
# platform's default clock estimate of 51 ohm per um.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# CLOCK GATES
# The RVT gate of the wrapper takes 60 to 80 ps at the slow corner. The
# LVT gate of four times the drive takes about 35, as in the lane.
set clock_gate_cell ICGx4_ASAP7_75t_L

# SPINE TRUNK
# Repeaters stand at most 70 um apart along the spine. A column tap drives
# the clock pins of its north and south lane, 12 um away on either side.
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_tap_buffer BUFx8_ASAP7_75t_L
set trunk_repeater_distance_um 70
set trunk_delay_buffer BUFx2_ASAP7_75t_L
set trunk_tolerance_ps 8

# REPAIR MARGINS
set setup_margin_ps 10
set hold_margin_ps 10

# REPORTS
# The top has no clock enable port of its own. Each lane's lane_en is
# reported from its station register to the lane pin instead.
set clock_enable_ports {}
