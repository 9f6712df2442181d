# twelve-bin derivative: three radius bins per partition
# planned size twice the first synthesis, 12,336 cells
kind = "block"
kit = "ihp-sg13g2"
cells = 25000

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

# outline at 52% utilization and 1.5:1, measured at the derivative's RTL freeze (1,798,863 um2)
[[goal]]
figure = "die_area_um2"
min = 1710000
max = 1890000
