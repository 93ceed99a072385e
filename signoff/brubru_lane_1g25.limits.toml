# Lane partition limits, for the 1.25 GHz speed grade: core_clk at 0.8 ns, every other figure as the
# 1.0625 GHz grade has it, in the same outline
kind = "block"
kit = "asap7"

# Ceiling at twice the 20,000-cell estimate
cells = 40000

# Partition share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# Routing on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.050]

# Scan shift at 100 MHz, every domain on the scan clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: the 2:1 partition at 58% starting utilization, about 4,265 um2
[[goal]]
figure = "die_area_um2"
max = 4300
