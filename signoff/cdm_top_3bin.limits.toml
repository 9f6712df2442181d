# twelve-bin derivative: four partitions of three radius bins, twelve votes a cycle, with the matcher of release 1.1
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# the 1.6% at the virus power (2% at 1.25 times) is shared 1.0% top grid, 0.6% partition
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_votes_per_cycle"
min = 12.0

# matcher targets of release 1.1, from the catalog and list_match runs of the testbench;
# the wrong-record bound is release 1.0's share on the same fields
[[goal]]
figure = "bench_match_rate_pct"
min = 36

[[goal]]
figure = "bench_wrong_record_pct"
max = 21.4

[[goal]]
figure = "bench_catalog_loss_pct"
max = 6

# a full list of 256 within a 512 x 512 frame with its blanking, (512 + 128) x 512 cycles
[[goal]]
figure = "bench_full_list_match_cycles"
max = 327680

# outline of the 2x2 partition group, 30 um channels, margins and west strip at 1.4:1,
# measured at the derivative's RTL freeze (11,042,281 um2)
[[goal]]
figure = "die_area_um2"
max = 11600000
