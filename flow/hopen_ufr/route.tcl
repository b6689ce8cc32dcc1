# ROUTING SETTINGS
# Every signal layer keeps the platform's quarter of its tracks in reserve
# for the detailed router.
set route_adjustment 0.25
set route_min_slack_ps -30
set slew_margin_pct 30
set cap_margin_pct 15

# FILL
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# LANE KEEP-OUT
# A lane pin reaches 0.2 um into the lane, so a signal shape on the lane's
# own layers deeper than this inside a lane is a route through it.
set lane_layers {M1 M2 M3 M4 M5 M6}
set lane_keepout_um 0.25
