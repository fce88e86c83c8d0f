kind = "block"
kit = "asap7"
cells = 64000                      # twice the tile's planned 32,000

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

# POWER AND LAYERS
# The block's drop limit is 3% at 1.25 times peak power, which is 2.4% at the
# workload's own power. The tile's share is 0.6%, from its M6 pins.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# The outline at RTL freeze, at 62% utilization when placement starts.
[[goal]]
figure = "die_area_um2"
max = 10940
