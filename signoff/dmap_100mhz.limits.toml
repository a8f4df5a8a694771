# Gimhae-DMAP on IHP SG13G2, the 100 MHz grade (release 2.0): the specification's limits.
# Release 1.x's specification with core_clk at 100 MHz; every other bar is release 1.x's.

kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 instances: the ceiling of twice that, as in release 1.x
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs are bounded by one core_clk period
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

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

# core decoder link, north edge: the outside keeps release 1.x's 40% of 11.36 ns, since the
# decoder's ports and the top level's route do not speed up with this block
[[timing.port]]
name = ["cdec_*"]
modes = ["func"]
input_ns = [0, 4.544]
output_ns = [0, 4.544]

# enhanced decoder link, east edge: release 1.x's 65% of 11.36 ns outside, for the same reason,
# which leaves 2.616 ns of the 10 ns period inside
[[timing.port]]
name = ["edec_*"]
modes = ["func"]
input_ns = [0, 7.384]
output_ns = [0, 7.384]

# drivers and loads at every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput: four passes of an 8,100-cell window in at most 132,000 core cycles,
# 1.32 ms at 100 MHz of the 1.50 ms that the channel's 5.4 Mcells/s allows
[[goal]]
figure = "bench_window_cycles"
max = 132000

# outline of release 1.x, fixed at its RTL freeze: a die of 3,527.52 x 2,203.74 um
[[goal]]
figure = "die_area_um2"
max = 7773800
