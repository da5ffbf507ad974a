kind = "block"
kit = "asap7"
cells = 34000                  # twice the top level's estimate of 17,000

[limits]
ir_drop_pct = 2.0              # top share of 3% per rail, rtr_port holds the other 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[power]
# Sign-off adds this figure to the power that the SRAM's own Liberty view
# gives on the workload, and accepts only a figure above zero. That view
# already draws more than the 1.5 mW at which the requirements take each SRAM
# (4.81 mW on the workload of the release build), so the least figure is
# added and the IR figure stays on the safe side.
macro_mw.fakeregfile_128x64 = 0.001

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

# phy receive, against rx_clk at its pin
[[timing.port]]
name = "phyrx_*"
modes = ["fast"]
input_ns = [0.060, 0.450]
against = "pin"

[[timing.port]]
name = "phyrx_*"
modes = ["compat"]
input_ns = [0.060, 0.720]
against = "pin"

# phy transmit, against the forwarded clock
[[timing.port]]
name = "phytx_*"
modes = ["fast"]
output_ns = [-0.060, 0.400]
against = "pin"

[[timing.port]]
name = "phytx_*"
modes = ["compat"]
output_ns = [-0.060, 0.640]
against = "pin"

# nic
[[timing.port]]
name = "nic_*"
modes = ["fast", "compat"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# bench figures
[[goal]]
figure = "bench_head_latency_fast_ns"      # largest uncontended head-flit latency, phy receive pin to another port's transmit pin
max = 28.0

[[goal]]
figure = "bench_head_latency_compat_ns"
max = 35.0

[[goal]]
figure = "bench_inject_flits_per_cycle"    # sustained through the workload run
min = 1.0

# outline
[[goal]]
figure = "die_area_um2"      # bounding box of the L at 52%, with partitions of 6,800 um2 and a notch of a third
max = 106000.0
