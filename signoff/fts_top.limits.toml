# Graffias-FTS block top: tiles, delay and coefficient memories, crossbar, reduction, ring node

kind = "block"
kit = "ihp-sg13g2"
# ceiling, not the planned count: twice the estimate of about 10,000 cells of
# the top's own, because synthesis settings alone move the count by half
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.2, 1.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.2, 1.2]

# converter front end, adjacent in the notch
[[timing.port]]
name = ["ph*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["dac*"]
modes = ["func"]
output_ns = [0.0, 3.5]

# chirp trigger from the timing block across the die
[[timing.port]]
name = ["chirp"]
modes = ["func"]
input_ns = [0.0, 4.3]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# memory test controller across the die
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# scan access, budgeted like the ring
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload: checked I/Q samples per output per clock
[[goal]]
figure = "bench_out_samples_per_cycle"
min = 1.0

# register stages from phase input pins to DAC output pins at the minimum delay setting
[[goal]]
figure = "bench_latency_cycles"
max = 22

# bounding rectangle of the L, fixed at RTL freeze by the tile outline and the
# memory column: 2,240.64 x 2,547.72 um
[[goal]]
figure = "die_area_um2"
max = 5708600
