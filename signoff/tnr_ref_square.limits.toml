# Jaconet-TNR reference partition, square outline: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                                  # twice the partition's estimate of 16,000

[timing]

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299                              # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[limits]
ir_drop_pct = 1.5                              # partition's share of 3%; the top holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline: 56% utilization around the four SRAMs gives about 990,000 um2 in either shape
[[goal]]
figure = "die_area_um2"
max = 990000
