kind = "block"
kit = "asap7"
cells = 44000                  # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 1.0              # partition share of 3% per rail, the top holds the other 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

# clocks, 3% setup and 10 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["fast", "compat"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "lnk_fast_clk"
modes = ["fast", "compat"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lnk_slow_clk"
modes = ["fast", "compat"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "rx_clk*"               # 1.0 GHz + 200 ppm
modes = ["fast"]
period_ns = 0.9998
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"               # 625 MHz + 200 ppm
modes = ["compat"]
period_ns = 1.5996
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["fast"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["compat"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline
[[goal]]
figure = "die_area_um2"      # routed cells of 3,614 um2 at 58% of the core, with the 1.08 um margin
max = 6800.0
