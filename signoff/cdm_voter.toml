include = "signoff/cdm_voter.limits.toml"
design = "designs/cdm_voter.json"

[files]
synth = "build/cdm_voter/synth/synth.v"
def = "build/cdm_voter/final.def"
gds = "build/cdm_voter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_voter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_voter.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Every port is registered next to its pin on both levels, and the top's longest bus hop is about 1 ns.
# The top gets 5 ns for its clock-to-output, the hop and the clock skew between the levels; the
# partition keeps 3.4 ns, after uncertainty, for the path between its pin and its pin register.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ctl_row[4]", "ctl_row[5]", "ctl_row[6]"]
reason = "the command row is the center row modulo 128, and the accumulator window holds 16 rows, so the partition reads its low four bits"
