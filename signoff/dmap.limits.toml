# Gimhae-DMAP on IHP SG13G2: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 instances; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs are bounded by one core_clk period
max_delay_ns = 11.36

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.36
uncertainty_ns = [0.05, 0.341]

[[timing.clock]]
name = ["cell_clk"]
modes = ["func"]
period_ns = 18.08
uncertainty_ns = [0.05, 0.543]

# scan shift drives every clock port at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# cell input, west edge
[[timing.port]]
name = ["cell_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# core decoder link, north edge
[[timing.port]]
name = ["cdec_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# enhanced decoder link, east edge
[[timing.port]]
name = ["edec_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# drivers and loads at every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput: one 8,100-cell window at the channel's 5.4 Mcells/s is 132,000 core cycles
[[goal]]
figure = "bench_window_cycles"
max = 132000

# outline fixed at RTL freeze: 1.6:1 at 52% starting utilization gave a die of 3,527.52 x 2,203.74 um
[[goal]]
figure = "die_area_um2"
max = 7773800
