kind = "block"
kit = "asap7"
cells = 54000                  # twice the lane estimate of 27,000 cells

[limits]
ir_drop_pct = 0.7              # lane share of 3% at 1.25x full load (2.4% at full load)

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 3.0 }   # SRAM power estimates at full rate

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 12200                    # 134.784 x 90.450 um, 1.5:1 at 56% utilization
