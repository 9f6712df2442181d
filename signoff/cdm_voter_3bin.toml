include = "signoff/cdm_voter_3bin.limits.toml"
design = "designs/cdm_voter_3bin.json"

[files]
synth = "build/cdm_voter_3bin/synth/synth.v"
def = "build/cdm_voter_3bin/final.def"
gds = "build/cdm_voter_3bin/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_voter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_voter.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

# faults for the project's own checks, on the partition's flow results as damaged in the copy
# The checked database is taken as it stands (make -o), since the copy lacks the databases that make
# would otherwise remake it from.
[[fault]]
name = "table_turned"
build = "sed -i -E 's/(RM_IHPSG13_1P_256x48_c2_bm_bist \\+ FIXED \\( [0-9]+ [0-9]+ \\)) FS/\\1 N/' build/cdm_voter_3bin/stitch.def"
command = "make -o build/cdm_voter_3bin/stitch.odb voter-check-floorplan VOTER_CHECKED=stitch THREADS=1"
says = "offset table faces south"
needs = ["build/cdm_voter_3bin/stitch.def"]

[[fault]]
name = "partition_scan_enable_lost"
build = "python3 tests/cases/scan/tie_scan_enable.py build/cdm_voter_3bin/stitch.v"
command = "make check-voter-scan"
says = "SCAN FAIL"
needs = ["build/cdm_voter_3bin/stitch.v"]
