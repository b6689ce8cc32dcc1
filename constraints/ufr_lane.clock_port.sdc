# CLOCK PORT DRIVER
# Sign-off times the lane behind a buffer of the top's clock trunk. This
# file stays out of the lane's timing views, which would count the driver
# into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
