# Jaconet-TNR top level, square outline: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                                  # twice the top's own estimate of 14,000

[timing]

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299                              # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0                               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets in functional mode
[[timing.port]]
name = ["rd_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 3.6]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[limits]
ir_drop_pct = 1.5                              # top's share of 3%; the partitions hold the other 1.5%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput: 1080p60 with 68 block rows needs 125.3 Mpixel/s, 915 pixels per 1,000 cycles at 137 MHz
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 915

# Outline: 56% utilization in the partitions and the spine gives about 5.5 mm2 of die
# in either outline, with 40 um channels between partitions
[[goal]]
figure = "die_area_um2"
max = 5800000
