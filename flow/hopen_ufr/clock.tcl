# CLOCK TREE SETTINGS
# Clock wires are estimated on M5, which has far less resistance than the
# platform's default clock estimate of 51 ohm per um.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# CLOCK PIN SLEW
# The limit at the slow corner keeps the typical corner under 60 ps. Tree
# buffers over it are upsized one step, and far registers get a buffer.
set clock_slew_limit_ps 55
set clock_sink_buffer BUFx4_ASAP7_75t_L
set clock_net_span_um 50
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# CLOCK GATES
# The RVT gate of the wrapper takes 60 to 80 ps at the slow corner. The
# LVT gate of four times the drive takes about 35, as in the lane.
set clock_gate_cell ICGx4_ASAP7_75t_L

# SPINE TRUNKS
# Repeaters stand at most 70 um apart along the spine. The tree builder
# works below one tap per 46 um window of the spine, since on the whole
# 415 by 24 um spine its H-tree left branch nets of 200 um. A lane tap
# drives the clock pins of its north and south lane, 12 um away on either
# side, and each lane pin loads it with 13 fF, so it is the largest buffer.
# A delay step is one BUFx2 at the slow corner.
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_tap_buffer BUFx8_ASAP7_75t_L
set trunk_lane_tap_buffer BUFx16f_ASAP7_75t_L
set trunk_repeater_distance_um 70
set trunk_window_um 46
set trunk_delay_buffer BUFx2_ASAP7_75t_L
set trunk_delay_step_ps 18

# LARGE GATES
set clock_large_gate_registers 200
set clock_cluster_registers 40
set clock_leaf_percentile 0.9

# REPAIR MARGINS
# The tree stage repairs on placement estimates, with which the R17 tree
# ended at +4.9 ps while its global route read -73.7 ps before any change,
# so that stage keeps 50 ps of setup in reserve.
set setup_margin_ps 10
set tree_setup_margin_ps 50
set hold_margin_ps 10
set shift_hold_margin_ps 10

# R44 met hold from scan_in[10] into lane 2 through the lane's FF view with
# 18 ps of uncertainty at the lane clock pins and missed it by 0.9 ps flat,
# a gap of 10.9 ps. The view's hold arcs now carry the lane's derates, 14 to
# 15 ps at FF on the scan inputs, which cover that gap. The lane clock pins
# keep 5 ps more than the SDC's 8 ps in the repair.
set block_clock_pins {*/core_clk}
set block_hold_uncertainty_ps 13

# In R38 the top read, through the lane's SS view, 15.7 ps more hold from
# the lanes' acc_data into u_reduce than flat timing did (+13.9 against
# -1.8 ps). The lane's arc to acc_data[21] read 421 ps in the view and
# 405 ps without derates in flat timing. The registers behind the lane
# outputs take 20 ps more hold uncertainty than the SDC in the repairs.
set block_output_hold_uncertainty_ps 28

# At a chain head behind two of the lane's hold buffers, R42's SS view let
# data arrive 71.9 ps after the lane clock pin where the derated netlist
# allows 28.7 ps. About 27 ps of that 43.2 ps was the derate on the lane's
# 300 ps of insertion and 245 ps of data, which the view's setup arcs now
# carry. The lane clock pins take the other 16 ps and 10 ps more than the
# SDC's 27 ps in the repairs, the margin that R44 met flat timing with.
set block_setup_uncertainty_ps 53

# LEAF WINDOW
# The groups are balanced on their means, so a late leaf inside one group
# sets the spread over the top's registers (R42: 57.0 ps at SS against the
# plan's 50 ps). On routed wires every leaf net of the top's core registers
# is delayed until its earliest register is within this window of the
# latest one, which leaves 14 ps for extraction and the later repairs.
set core_leaf_window_ps 36

# REPORTS
# The top has no clock enable port of its own. Each lane's lane_en is
# reported from its station register to the lane pin instead.
set clock_enable_ports {}
