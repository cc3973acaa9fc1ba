# Graffias-FTS range-bin tile, one hardened partition placed four times

kind = "block"
kit = "ihp-sg13g2"
# ceiling, not the planned count: twice the estimate of about 16,000 cells a
# tile, because synthesis settings alone move the count by half
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline fixed at RTL freeze by 58% utilization: 476.16 x 835.38 um
[[goal]]
figure = "die_area_um2"
max = 397800
