kind = "block"
kit = "asap7"
cells = 36000                  # twice the top's own estimate of 18,000 cells

[limits]
ir_drop_pct = 1.7              # top share of 3% at 1.25x full load (2.4% at full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9             # FIFO pointer crossings and reset inputs

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# FUNCTIONAL
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

# STREAM INPUT
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# RESULT OUTPUT
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# OTHER PORTS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_krow"
max = 2000                     # 2 core cycles a row with 6 lanes

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 87800                    # 419.04 x 209.52 um, 2:1
