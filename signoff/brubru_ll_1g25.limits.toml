# Logical layer top limits, for the 1.25 GHz speed grade: core_clk at 0.8 ns, every other figure as the
# 1.0625 GHz grade has it, in the same outline
kind = "block"
kit = "asap7"

# Ceiling at twice the 18,000-cell estimate of the top's own logic
cells = 36000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Deskew SRAM power
[power]
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*", "tx_clk*"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz, every domain on the scan clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY pins, against the lane's own clock
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# Port buses to the transport layer across the die
[[timing.port]]
name = ["port0_*", "port1_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained full-duplex payload rate at Gen 3, as a share of line rate
[[goal]]
figure = "bench_line_rate_pct"
min = 99.0

# Receive latency at Gen 3 (6 lane cycles and 16 core cycles)
[[goal]]
figure = "bench_rx_latency_ns"
max = 22.4

# Transmit latency at Gen 3 (8 core cycles and 8 lane cycles)
[[goal]]
figure = "bench_tx_latency_ns"
max = 19.2

# Receive latency spread over ten retrains (two core cycles)
[[goal]]
figure = "bench_rx_latency_spread_ns"
max = 1.6

# Outline at RTL freeze: four partitions stacked with their channels, the SRAM column and the
# top's logic column, about 32,440 um2
[[goal]]
figure = "die_area_um2"
max = 32700
