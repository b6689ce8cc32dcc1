# CLOCK TREE SETTINGS
# Clock wires are estimated on M5, which has far less resistance than the
# platform's default clock estimate of 51 ohm per um. The trunk runs along
# the spine from the west pin, and the lanes' clock pins count with the
# insertion delay of their timing view.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
