# twelve-bin derivative: three radius bins per partition, planned at 24,000 cells
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

# the partition's share of the 1.6% at the virus power; the top grid takes 1.0%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
