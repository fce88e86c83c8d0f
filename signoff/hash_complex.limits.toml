kind = "block"
kit = "asap7"
cells = 80000                      # twice the top's own planned 40,000

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
# Stage ports carry the specification's 430 ps and 480 ps. The same budget
# holds for clk, rst_n and the scan pins in the functional mode.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift is driven by the tester at 100 MHz, with 3 ns outside on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# POWER AND LAYERS
# The block's drop limit is 3% at 1.25 times peak power, which is 2.4% at the
# workload's own power. The top's share is 1.8%, from the bumps to the tiles'
# pins and the top's own cells. The SRAMs' Liberty states their power, and
# [power] macro_mw would only add to it, so it is not set.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
# Four lookups a cycle at 1.05 GHz, from the workload run's steady-state window.
[[goal]]
figure = "bench_lookups_per_ns"
min = 4.2

# OUTLINE
# The outline at RTL freeze: two rows of four tiles at 62% and the band.
[[goal]]
figure = "die_area_um2"
max = 185700
