include = "signoff/cdm_voter.limits.toml"
design = "designs/cdm_voter.json"

# The base product at two bins. Its layouts and whole sign-off are built at its release commits,
# and only its design and bench run from these sources.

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

# faults for the project's own checks, on the partition's flow results as damaged in the copy
# The checked database is taken as it stands (make -o), since the copy lacks the databases that make
# would otherwise remake it from.
[[fault]]
name = "accumulator_moved"
build = "python3 tests/cases/floorplan/move_macro.py build/cdm_voter/stitch.def"
command = "make -o build/cdm_voter/stitch.odb voter-check-floorplan VOTER_CHECKED=stitch THREADS=1"
says = "sits in no corner"
needs = ["build/cdm_voter/stitch.def"]

[[fault]]
name = "partition_scan_enable_lost"
build = "python3 tests/cases/scan/tie_scan_enable.py build/cdm_voter/stitch.v"
command = "make check-voter-scan"
says = "SCAN FAIL"
needs = ["build/cdm_voter/stitch.v"]

# Feed points of the partition's supply pins, in its own coordinates. The top's grid reaches each
# instance's pins only through the vias where its TopMetal2 straps cross them, and these are the
# crossings that every instance has. Written by 'make voter-ir-sources' from the top's final database.
[power]
sources.VDD = [
  ["TopMetal1", 24.800, 36.770],
  ["TopMetal1", 100.400, 36.770],
  ["TopMetal1", 176.000, 36.770],
  ["TopMetal1", 251.600, 36.770],
  ["TopMetal1", 327.200, 36.770],
  ["TopMetal1", 402.800, 36.770],
  ["TopMetal1", 478.400, 36.770],
  ["TopMetal1", 554.000, 36.770],
  ["TopMetal1", 629.600, 36.770],
  ["TopMetal1", 705.200, 36.770],
  ["TopMetal1", 780.800, 36.770],
  ["TopMetal1", 856.400, 36.770],
  ["TopMetal1", 932.000, 36.770],
  ["TopMetal1", 1007.600, 36.770],
  ["TopMetal1", 1083.200, 36.770],
  ["TopMetal1", 1158.800, 36.770],
  ["TopMetal1", 1234.400, 36.770],
  ["TopMetal1", 1310.000, 36.770],
  ["TopMetal1", 24.800, 86.770],
  ["TopMetal1", 100.400, 86.770],
  ["TopMetal1", 176.000, 86.770],
  ["TopMetal1", 251.600, 86.770],
  ["TopMetal1", 327.200, 86.770],
  ["TopMetal1", 402.800, 86.770],
  ["TopMetal1", 478.400, 86.770],
  ["TopMetal1", 554.000, 86.770],
  ["TopMetal1", 629.600, 86.770],
  ["TopMetal1", 705.200, 86.770],
  ["TopMetal1", 780.800, 86.770],
  ["TopMetal1", 856.400, 86.770],
  ["TopMetal1", 932.000, 86.770],
  ["TopMetal1", 1007.600, 86.770],
  ["TopMetal1", 1083.200, 86.770],
  ["TopMetal1", 1158.800, 86.770],
  ["TopMetal1", 1234.400, 86.770],
  ["TopMetal1", 1310.000, 86.770],
  ["TopMetal1", 24.800, 136.770],
  ["TopMetal1", 100.400, 136.770],
  ["TopMetal1", 176.000, 136.770],
  ["TopMetal1", 251.600, 136.770],
  ["TopMetal1", 327.200, 136.770],
  ["TopMetal1", 402.800, 136.770],
  ["TopMetal1", 478.400, 136.770],
  ["TopMetal1", 554.000, 136.770],
  ["TopMetal1", 629.600, 136.770],
  ["TopMetal1", 705.200, 136.770],
  ["TopMetal1", 780.800, 136.770],
  ["TopMetal1", 856.400, 136.770],
  ["TopMetal1", 932.000, 136.770],
  ["TopMetal1", 1007.600, 136.770],
  ["TopMetal1", 1083.200, 136.770],
  ["TopMetal1", 1158.800, 136.770],
  ["TopMetal1", 1234.400, 136.770],
  ["TopMetal1", 1310.000, 136.770],
  ["TopMetal1", 24.800, 186.770],
  ["TopMetal1", 100.400, 186.770],
  ["TopMetal1", 176.000, 186.770],
  ["TopMetal1", 251.600, 186.770],
  ["TopMetal1", 327.200, 186.770],
  ["TopMetal1", 402.800, 186.770],
  ["TopMetal1", 478.400, 186.770],
  ["TopMetal1", 554.000, 186.770],
  ["TopMetal1", 629.600, 186.770],
  ["TopMetal1", 705.200, 186.770],
  ["TopMetal1", 780.800, 186.770],
  ["TopMetal1", 856.400, 186.770],
  ["TopMetal1", 932.000, 186.770],
  ["TopMetal1", 1007.600, 186.770],
  ["TopMetal1", 1083.200, 186.770],
  ["TopMetal1", 1158.800, 186.770],
  ["TopMetal1", 1234.400, 186.770],
  ["TopMetal1", 1310.000, 186.770],
  ["TopMetal1", 24.800, 236.770],
  ["TopMetal1", 100.400, 236.770],
  ["TopMetal1", 176.000, 236.770],
  ["TopMetal1", 251.600, 236.770],
  ["TopMetal1", 327.200, 236.770],
  ["TopMetal1", 402.800, 236.770],
  ["TopMetal1", 478.400, 236.770],
  ["TopMetal1", 554.000, 236.770],
  ["TopMetal1", 629.600, 236.770],
  ["TopMetal1", 705.200, 236.770],
  ["TopMetal1", 780.800, 236.770],
  ["TopMetal1", 856.400, 236.770],
  ["TopMetal1", 932.000, 236.770],
  ["TopMetal1", 1007.600, 236.770],
  ["TopMetal1", 1083.200, 236.770],
  ["TopMetal1", 1158.800, 236.770],
  ["TopMetal1", 1234.400, 236.770],
  ["TopMetal1", 1310.000, 236.770],
  ["TopMetal1", 24.800, 286.770],
  ["TopMetal1", 100.400, 286.770],
  ["TopMetal1", 176.000, 286.770],
  ["TopMetal1", 251.600, 286.770],
  ["TopMetal1", 327.200, 286.770],
  ["TopMetal1", 402.800, 286.770],
  ["TopMetal1", 478.400, 286.770],
  ["TopMetal1", 554.000, 286.770],
  ["TopMetal1", 629.600, 286.770],
  ["TopMetal1", 705.200, 286.770],
  ["TopMetal1", 780.800, 286.770],
  ["TopMetal1", 856.400, 286.770],
  ["TopMetal1", 932.000, 286.770],
  ["TopMetal1", 1007.600, 286.770],
  ["TopMetal1", 1083.200, 286.770],
  ["TopMetal1", 1158.800, 286.770],
  ["TopMetal1", 1234.400, 286.770],
  ["TopMetal1", 1310.000, 286.770],
  ["TopMetal1", 24.800, 336.770],
  ["TopMetal1", 100.400, 336.770],
  ["TopMetal1", 176.000, 336.770],
  ["TopMetal1", 251.600, 336.770],
  ["TopMetal1", 327.200, 336.770],
  ["TopMetal1", 402.800, 336.770],
  ["TopMetal1", 478.400, 336.770],
  ["TopMetal1", 554.000, 336.770],
  ["TopMetal1", 629.600, 336.770],
  ["TopMetal1", 705.200, 336.770],
  ["TopMetal1", 780.800, 336.770],
  ["TopMetal1", 856.400, 336.770],
  ["TopMetal1", 932.000, 336.770],
  ["TopMetal1", 1007.600, 336.770],
  ["TopMetal1", 1083.200, 336.770],
  ["TopMetal1", 1158.800, 336.770],
  ["TopMetal1", 1234.400, 336.770],
  ["TopMetal1", 1310.000, 336.770],
  ["TopMetal1", 24.800, 386.770],
  ["TopMetal1", 100.400, 386.770],
  ["TopMetal1", 176.000, 386.770],
  ["TopMetal1", 251.600, 386.770],
  ["TopMetal1", 327.200, 386.770],
  ["TopMetal1", 402.800, 386.770],
  ["TopMetal1", 478.400, 386.770],
  ["TopMetal1", 554.000, 386.770],
  ["TopMetal1", 629.600, 386.770],
  ["TopMetal1", 705.200, 386.770],
  ["TopMetal1", 780.800, 386.770],
  ["TopMetal1", 856.400, 386.770],
  ["TopMetal1", 932.000, 386.770],
  ["TopMetal1", 1007.600, 386.770],
  ["TopMetal1", 1083.200, 386.770],
  ["TopMetal1", 1158.800, 386.770],
  ["TopMetal1", 1234.400, 386.770],
  ["TopMetal1", 1310.000, 386.770],
  ["TopMetal1", 24.800, 436.770],
  ["TopMetal1", 100.400, 436.770],
  ["TopMetal1", 176.000, 436.770],
  ["TopMetal1", 251.600, 436.770],
  ["TopMetal1", 327.200, 436.770],
  ["TopMetal1", 402.800, 436.770],
  ["TopMetal1", 478.400, 436.770],
  ["TopMetal1", 554.000, 436.770],
  ["TopMetal1", 629.600, 436.770],
  ["TopMetal1", 705.200, 436.770],
  ["TopMetal1", 780.800, 436.770],
  ["TopMetal1", 856.400, 436.770],
  ["TopMetal1", 932.000, 436.770],
  ["TopMetal1", 1007.600, 436.770],
  ["TopMetal1", 1083.200, 436.770],
  ["TopMetal1", 1158.800, 436.770],
  ["TopMetal1", 1234.400, 436.770],
  ["TopMetal1", 1310.000, 436.770],
  ["TopMetal1", 24.800, 486.770],
  ["TopMetal1", 100.400, 486.770],
  ["TopMetal1", 176.000, 486.770],
  ["TopMetal1", 251.600, 486.770],
  ["TopMetal1", 327.200, 486.770],
  ["TopMetal1", 402.800, 486.770],
  ["TopMetal1", 478.400, 486.770],
  ["TopMetal1", 554.000, 486.770],
  ["TopMetal1", 629.600, 486.770],
  ["TopMetal1", 705.200, 486.770],
  ["TopMetal1", 780.800, 486.770],
  ["TopMetal1", 856.400, 486.770],
  ["TopMetal1", 932.000, 486.770],
  ["TopMetal1", 1007.600, 486.770],
  ["TopMetal1", 1083.200, 486.770],
  ["TopMetal1", 1158.800, 486.770],
  ["TopMetal1", 1234.400, 486.770],
  ["TopMetal1", 1310.000, 486.770],
  ["TopMetal1", 24.800, 536.770],
  ["TopMetal1", 100.400, 536.770],
  ["TopMetal1", 176.000, 536.770],
  ["TopMetal1", 251.600, 536.770],
  ["TopMetal1", 327.200, 536.770],
  ["TopMetal1", 402.800, 536.770],
  ["TopMetal1", 478.400, 536.770],
  ["TopMetal1", 554.000, 536.770],
  ["TopMetal1", 629.600, 536.770],
  ["TopMetal1", 705.200, 536.770],
  ["TopMetal1", 780.800, 536.770],
  ["TopMetal1", 856.400, 536.770],
  ["TopMetal1", 932.000, 536.770],
  ["TopMetal1", 1007.600, 536.770],
  ["TopMetal1", 1083.200, 536.770],
  ["TopMetal1", 1158.800, 536.770],
  ["TopMetal1", 1234.400, 536.770],
  ["TopMetal1", 1310.000, 536.770],
  ["TopMetal1", 24.800, 586.770],
  ["TopMetal1", 100.400, 586.770],
  ["TopMetal1", 176.000, 586.770],
  ["TopMetal1", 251.600, 586.770],
  ["TopMetal1", 327.200, 586.770],
  ["TopMetal1", 402.800, 586.770],
  ["TopMetal1", 478.400, 586.770],
  ["TopMetal1", 554.000, 586.770],
  ["TopMetal1", 629.600, 586.770],
  ["TopMetal1", 705.200, 586.770],
  ["TopMetal1", 780.800, 586.770],
  ["TopMetal1", 856.400, 586.770],
  ["TopMetal1", 932.000, 586.770],
  ["TopMetal1", 1007.600, 586.770],
  ["TopMetal1", 1083.200, 586.770],
  ["TopMetal1", 1158.800, 586.770],
  ["TopMetal1", 1234.400, 586.770],
  ["TopMetal1", 1310.000, 586.770],
  ["TopMetal1", 24.800, 636.770],
  ["TopMetal1", 100.400, 636.770],
  ["TopMetal1", 176.000, 636.770],
  ["TopMetal1", 251.600, 636.770],
  ["TopMetal1", 327.200, 636.770],
  ["TopMetal1", 402.800, 636.770],
  ["TopMetal1", 478.400, 636.770],
  ["TopMetal1", 554.000, 636.770],
  ["TopMetal1", 629.600, 636.770],
  ["TopMetal1", 705.200, 636.770],
  ["TopMetal1", 780.800, 636.770],
  ["TopMetal1", 856.400, 636.770],
  ["TopMetal1", 932.000, 636.770],
  ["TopMetal1", 1007.600, 636.770],
  ["TopMetal1", 1083.200, 636.770],
  ["TopMetal1", 1158.800, 636.770],
  ["TopMetal1", 1234.400, 636.770],
  ["TopMetal1", 1310.000, 636.770],
  ["TopMetal1", 24.800, 686.770],
  ["TopMetal1", 100.400, 686.770],
  ["TopMetal1", 176.000, 686.770],
  ["TopMetal1", 251.600, 686.770],
  ["TopMetal1", 327.200, 686.770],
  ["TopMetal1", 402.800, 686.770],
  ["TopMetal1", 478.400, 686.770],
  ["TopMetal1", 554.000, 686.770],
  ["TopMetal1", 629.600, 686.770],
  ["TopMetal1", 705.200, 686.770],
  ["TopMetal1", 780.800, 686.770],
  ["TopMetal1", 856.400, 686.770],
  ["TopMetal1", 932.000, 686.770],
  ["TopMetal1", 1007.600, 686.770],
  ["TopMetal1", 1083.200, 686.770],
  ["TopMetal1", 1158.800, 686.770],
  ["TopMetal1", 1234.400, 686.770],
  ["TopMetal1", 1310.000, 686.770],
  ["TopMetal1", 24.800, 736.770],
  ["TopMetal1", 100.400, 736.770],
  ["TopMetal1", 176.000, 736.770],
  ["TopMetal1", 251.600, 736.770],
  ["TopMetal1", 327.200, 736.770],
  ["TopMetal1", 402.800, 736.770],
  ["TopMetal1", 478.400, 736.770],
  ["TopMetal1", 554.000, 736.770],
  ["TopMetal1", 629.600, 736.770],
  ["TopMetal1", 705.200, 736.770],
  ["TopMetal1", 780.800, 736.770],
  ["TopMetal1", 856.400, 736.770],
  ["TopMetal1", 932.000, 736.770],
  ["TopMetal1", 1007.600, 736.770],
  ["TopMetal1", 1083.200, 736.770],
  ["TopMetal1", 1158.800, 736.770],
  ["TopMetal1", 1234.400, 736.770],
  ["TopMetal1", 1310.000, 736.770],
  ["TopMetal1", 24.800, 786.770],
  ["TopMetal1", 100.400, 786.770],
  ["TopMetal1", 176.000, 786.770],
  ["TopMetal1", 251.600, 786.770],
  ["TopMetal1", 327.200, 786.770],
  ["TopMetal1", 402.800, 786.770],
  ["TopMetal1", 478.400, 786.770],
  ["TopMetal1", 554.000, 786.770],
  ["TopMetal1", 629.600, 786.770],
  ["TopMetal1", 705.200, 786.770],
  ["TopMetal1", 780.800, 786.770],
  ["TopMetal1", 856.400, 786.770],
  ["TopMetal1", 932.000, 786.770],
  ["TopMetal1", 1007.600, 786.770],
  ["TopMetal1", 1083.200, 786.770],
  ["TopMetal1", 1158.800, 786.770],
  ["TopMetal1", 1234.400, 786.770],
  ["TopMetal1", 1310.000, 786.770],
  ["TopMetal1", 24.800, 836.770],
  ["TopMetal1", 100.400, 836.770],
  ["TopMetal1", 176.000, 836.770],
  ["TopMetal1", 251.600, 836.770],
  ["TopMetal1", 327.200, 836.770],
  ["TopMetal1", 402.800, 836.770],
  ["TopMetal1", 478.400, 836.770],
  ["TopMetal1", 554.000, 836.770],
  ["TopMetal1", 629.600, 836.770],
  ["TopMetal1", 705.200, 836.770],
  ["TopMetal1", 780.800, 836.770],
  ["TopMetal1", 856.400, 836.770],
  ["TopMetal1", 932.000, 836.770],
  ["TopMetal1", 1007.600, 836.770],
  ["TopMetal1", 1083.200, 836.770],
  ["TopMetal1", 1158.800, 836.770],
  ["TopMetal1", 1234.400, 836.770],
  ["TopMetal1", 1310.000, 836.770],
  ["TopMetal1", 24.800, 886.770],
  ["TopMetal1", 100.400, 886.770],
  ["TopMetal1", 176.000, 886.770],
  ["TopMetal1", 251.600, 886.770],
  ["TopMetal1", 327.200, 886.770],
  ["TopMetal1", 402.800, 886.770],
  ["TopMetal1", 478.400, 886.770],
  ["TopMetal1", 554.000, 886.770],
  ["TopMetal1", 629.600, 886.770],
  ["TopMetal1", 705.200, 886.770],
  ["TopMetal1", 780.800, 886.770],
  ["TopMetal1", 856.400, 886.770],
  ["TopMetal1", 932.000, 886.770],
  ["TopMetal1", 1007.600, 886.770],
  ["TopMetal1", 1083.200, 886.770],
  ["TopMetal1", 1158.800, 886.770],
  ["TopMetal1", 1234.400, 886.770],
  ["TopMetal1", 1310.000, 886.770],
]
sources.VSS = [
  ["TopMetal1", 743.000, 12.245],
  ["TopMetal1", 818.600, 12.245],
  ["TopMetal1", 894.200, 12.245],
  ["TopMetal1", 969.800, 12.245],
  ["TopMetal1", 1045.400, 12.245],
  ["TopMetal1", 1121.000, 12.245],
  ["TopMetal1", 1196.600, 12.245],
  ["TopMetal1", 1272.200, 12.245],
  ["TopMetal1", 1347.800, 12.245],
  ["TopMetal1", 62.600, 12.450],
  ["TopMetal1", 138.200, 12.450],
  ["TopMetal1", 213.800, 12.450],
  ["TopMetal1", 289.400, 12.450],
  ["TopMetal1", 365.000, 12.450],
  ["TopMetal1", 440.600, 12.450],
  ["TopMetal1", 516.200, 12.450],
  ["TopMetal1", 591.800, 12.450],
  ["TopMetal1", 667.400, 12.450],
  ["TopMetal1", 62.600, 61.770],
  ["TopMetal1", 138.200, 61.770],
  ["TopMetal1", 213.800, 61.770],
  ["TopMetal1", 289.400, 61.770],
  ["TopMetal1", 365.000, 61.770],
  ["TopMetal1", 440.600, 61.770],
  ["TopMetal1", 516.200, 61.770],
  ["TopMetal1", 591.800, 61.770],
  ["TopMetal1", 667.400, 61.770],
  ["TopMetal1", 743.000, 61.770],
  ["TopMetal1", 818.600, 61.770],
  ["TopMetal1", 894.200, 61.770],
  ["TopMetal1", 969.800, 61.770],
  ["TopMetal1", 1045.400, 61.770],
  ["TopMetal1", 1121.000, 61.770],
  ["TopMetal1", 1196.600, 61.770],
  ["TopMetal1", 1272.200, 61.770],
  ["TopMetal1", 1347.800, 61.770],
  ["TopMetal1", 62.600, 111.770],
  ["TopMetal1", 138.200, 111.770],
  ["TopMetal1", 213.800, 111.770],
  ["TopMetal1", 289.400, 111.770],
  ["TopMetal1", 365.000, 111.770],
  ["TopMetal1", 440.600, 111.770],
  ["TopMetal1", 516.200, 111.770],
  ["TopMetal1", 591.800, 111.770],
  ["TopMetal1", 667.400, 111.770],
  ["TopMetal1", 743.000, 111.770],
  ["TopMetal1", 818.600, 111.770],
  ["TopMetal1", 894.200, 111.770],
  ["TopMetal1", 969.800, 111.770],
  ["TopMetal1", 1045.400, 111.770],
  ["TopMetal1", 1121.000, 111.770],
  ["TopMetal1", 1196.600, 111.770],
  ["TopMetal1", 1272.200, 111.770],
  ["TopMetal1", 1347.800, 111.770],
  ["TopMetal1", 62.600, 161.770],
  ["TopMetal1", 138.200, 161.770],
  ["TopMetal1", 213.800, 161.770],
  ["TopMetal1", 289.400, 161.770],
  ["TopMetal1", 365.000, 161.770],
  ["TopMetal1", 440.600, 161.770],
  ["TopMetal1", 516.200, 161.770],
  ["TopMetal1", 591.800, 161.770],
  ["TopMetal1", 667.400, 161.770],
  ["TopMetal1", 743.000, 161.770],
  ["TopMetal1", 818.600, 161.770],
  ["TopMetal1", 894.200, 161.770],
  ["TopMetal1", 969.800, 161.770],
  ["TopMetal1", 1045.400, 161.770],
  ["TopMetal1", 1121.000, 161.770],
  ["TopMetal1", 1196.600, 161.770],
  ["TopMetal1", 1272.200, 161.770],
  ["TopMetal1", 1347.800, 161.770],
  ["TopMetal1", 62.600, 211.770],
  ["TopMetal1", 138.200, 211.770],
  ["TopMetal1", 213.800, 211.770],
  ["TopMetal1", 289.400, 211.770],
  ["TopMetal1", 365.000, 211.770],
  ["TopMetal1", 440.600, 211.770],
  ["TopMetal1", 516.200, 211.770],
  ["TopMetal1", 591.800, 211.770],
  ["TopMetal1", 667.400, 211.770],
  ["TopMetal1", 743.000, 211.770],
  ["TopMetal1", 818.600, 211.770],
  ["TopMetal1", 894.200, 211.770],
  ["TopMetal1", 969.800, 211.770],
  ["TopMetal1", 1045.400, 211.770],
  ["TopMetal1", 1121.000, 211.770],
  ["TopMetal1", 1196.600, 211.770],
  ["TopMetal1", 1272.200, 211.770],
  ["TopMetal1", 1347.800, 211.770],
  ["TopMetal1", 62.600, 261.770],
  ["TopMetal1", 138.200, 261.770],
  ["TopMetal1", 213.800, 261.770],
  ["TopMetal1", 289.400, 261.770],
  ["TopMetal1", 365.000, 261.770],
  ["TopMetal1", 440.600, 261.770],
  ["TopMetal1", 516.200, 261.770],
  ["TopMetal1", 591.800, 261.770],
  ["TopMetal1", 667.400, 261.770],
  ["TopMetal1", 743.000, 261.770],
  ["TopMetal1", 818.600, 261.770],
  ["TopMetal1", 894.200, 261.770],
  ["TopMetal1", 969.800, 261.770],
  ["TopMetal1", 1045.400, 261.770],
  ["TopMetal1", 1121.000, 261.770],
  ["TopMetal1", 1196.600, 261.770],
  ["TopMetal1", 1272.200, 261.770],
  ["TopMetal1", 1347.800, 261.770],
  ["TopMetal1", 62.600, 311.770],
  ["TopMetal1", 138.200, 311.770],
  ["TopMetal1", 213.800, 311.770],
  ["TopMetal1", 289.400, 311.770],
  ["TopMetal1", 365.000, 311.770],
  ["TopMetal1", 440.600, 311.770],
  ["TopMetal1", 516.200, 311.770],
  ["TopMetal1", 591.800, 311.770],
  ["TopMetal1", 667.400, 311.770],
  ["TopMetal1", 743.000, 311.770],
  ["TopMetal1", 818.600, 311.770],
  ["TopMetal1", 894.200, 311.770],
  ["TopMetal1", 969.800, 311.770],
  ["TopMetal1", 1045.400, 311.770],
  ["TopMetal1", 1121.000, 311.770],
  ["TopMetal1", 1196.600, 311.770],
  ["TopMetal1", 1272.200, 311.770],
  ["TopMetal1", 1347.800, 311.770],
  ["TopMetal1", 62.600, 361.770],
  ["TopMetal1", 138.200, 361.770],
  ["TopMetal1", 213.800, 361.770],
  ["TopMetal1", 289.400, 361.770],
  ["TopMetal1", 365.000, 361.770],
  ["TopMetal1", 440.600, 361.770],
  ["TopMetal1", 516.200, 361.770],
  ["TopMetal1", 591.800, 361.770],
  ["TopMetal1", 667.400, 361.770],
  ["TopMetal1", 743.000, 361.770],
  ["TopMetal1", 818.600, 361.770],
  ["TopMetal1", 894.200, 361.770],
  ["TopMetal1", 969.800, 361.770],
  ["TopMetal1", 1045.400, 361.770],
  ["TopMetal1", 1121.000, 361.770],
  ["TopMetal1", 1196.600, 361.770],
  ["TopMetal1", 1272.200, 361.770],
  ["TopMetal1", 1347.800, 361.770],
  ["TopMetal1", 62.600, 411.770],
  ["TopMetal1", 138.200, 411.770],
  ["TopMetal1", 213.800, 411.770],
  ["TopMetal1", 289.400, 411.770],
  ["TopMetal1", 365.000, 411.770],
  ["TopMetal1", 440.600, 411.770],
  ["TopMetal1", 516.200, 411.770],
  ["TopMetal1", 591.800, 411.770],
  ["TopMetal1", 667.400, 411.770],
  ["TopMetal1", 743.000, 411.770],
  ["TopMetal1", 818.600, 411.770],
  ["TopMetal1", 894.200, 411.770],
  ["TopMetal1", 969.800, 411.770],
  ["TopMetal1", 1045.400, 411.770],
  ["TopMetal1", 1121.000, 411.770],
  ["TopMetal1", 1196.600, 411.770],
  ["TopMetal1", 1272.200, 411.770],
  ["TopMetal1", 1347.800, 411.770],
  ["TopMetal1", 62.600, 461.770],
  ["TopMetal1", 138.200, 461.770],
  ["TopMetal1", 213.800, 461.770],
  ["TopMetal1", 289.400, 461.770],
  ["TopMetal1", 365.000, 461.770],
  ["TopMetal1", 440.600, 461.770],
  ["TopMetal1", 516.200, 461.770],
  ["TopMetal1", 591.800, 461.770],
  ["TopMetal1", 667.400, 461.770],
  ["TopMetal1", 743.000, 461.770],
  ["TopMetal1", 818.600, 461.770],
  ["TopMetal1", 894.200, 461.770],
  ["TopMetal1", 969.800, 461.770],
  ["TopMetal1", 1045.400, 461.770],
  ["TopMetal1", 1121.000, 461.770],
  ["TopMetal1", 1196.600, 461.770],
  ["TopMetal1", 1272.200, 461.770],
  ["TopMetal1", 1347.800, 461.770],
  ["TopMetal1", 62.600, 511.770],
  ["TopMetal1", 138.200, 511.770],
  ["TopMetal1", 213.800, 511.770],
  ["TopMetal1", 289.400, 511.770],
  ["TopMetal1", 365.000, 511.770],
  ["TopMetal1", 440.600, 511.770],
  ["TopMetal1", 516.200, 511.770],
  ["TopMetal1", 591.800, 511.770],
  ["TopMetal1", 667.400, 511.770],
  ["TopMetal1", 743.000, 511.770],
  ["TopMetal1", 818.600, 511.770],
  ["TopMetal1", 894.200, 511.770],
  ["TopMetal1", 969.800, 511.770],
  ["TopMetal1", 1045.400, 511.770],
  ["TopMetal1", 1121.000, 511.770],
  ["TopMetal1", 1196.600, 511.770],
  ["TopMetal1", 1272.200, 511.770],
  ["TopMetal1", 1347.800, 511.770],
  ["TopMetal1", 62.600, 561.770],
  ["TopMetal1", 138.200, 561.770],
  ["TopMetal1", 213.800, 561.770],
  ["TopMetal1", 289.400, 561.770],
  ["TopMetal1", 365.000, 561.770],
  ["TopMetal1", 440.600, 561.770],
  ["TopMetal1", 516.200, 561.770],
  ["TopMetal1", 591.800, 561.770],
  ["TopMetal1", 667.400, 561.770],
  ["TopMetal1", 743.000, 561.770],
  ["TopMetal1", 818.600, 561.770],
  ["TopMetal1", 894.200, 561.770],
  ["TopMetal1", 969.800, 561.770],
  ["TopMetal1", 1045.400, 561.770],
  ["TopMetal1", 1121.000, 561.770],
  ["TopMetal1", 1196.600, 561.770],
  ["TopMetal1", 1272.200, 561.770],
  ["TopMetal1", 1347.800, 561.770],
  ["TopMetal1", 62.600, 611.770],
  ["TopMetal1", 138.200, 611.770],
  ["TopMetal1", 213.800, 611.770],
  ["TopMetal1", 289.400, 611.770],
  ["TopMetal1", 365.000, 611.770],
  ["TopMetal1", 440.600, 611.770],
  ["TopMetal1", 516.200, 611.770],
  ["TopMetal1", 591.800, 611.770],
  ["TopMetal1", 667.400, 611.770],
  ["TopMetal1", 743.000, 611.770],
  ["TopMetal1", 818.600, 611.770],
  ["TopMetal1", 894.200, 611.770],
  ["TopMetal1", 969.800, 611.770],
  ["TopMetal1", 1045.400, 611.770],
  ["TopMetal1", 1121.000, 611.770],
  ["TopMetal1", 1196.600, 611.770],
  ["TopMetal1", 1272.200, 611.770],
  ["TopMetal1", 1347.800, 611.770],
  ["TopMetal1", 62.600, 661.770],
  ["TopMetal1", 138.200, 661.770],
  ["TopMetal1", 213.800, 661.770],
  ["TopMetal1", 289.400, 661.770],
  ["TopMetal1", 365.000, 661.770],
  ["TopMetal1", 440.600, 661.770],
  ["TopMetal1", 516.200, 661.770],
  ["TopMetal1", 591.800, 661.770],
  ["TopMetal1", 667.400, 661.770],
  ["TopMetal1", 743.000, 661.770],
  ["TopMetal1", 818.600, 661.770],
  ["TopMetal1", 894.200, 661.770],
  ["TopMetal1", 969.800, 661.770],
  ["TopMetal1", 1045.400, 661.770],
  ["TopMetal1", 1121.000, 661.770],
  ["TopMetal1", 1196.600, 661.770],
  ["TopMetal1", 1272.200, 661.770],
  ["TopMetal1", 1347.800, 661.770],
  ["TopMetal1", 62.600, 711.770],
  ["TopMetal1", 138.200, 711.770],
  ["TopMetal1", 213.800, 711.770],
  ["TopMetal1", 289.400, 711.770],
  ["TopMetal1", 365.000, 711.770],
  ["TopMetal1", 440.600, 711.770],
  ["TopMetal1", 516.200, 711.770],
  ["TopMetal1", 591.800, 711.770],
  ["TopMetal1", 667.400, 711.770],
  ["TopMetal1", 743.000, 711.770],
  ["TopMetal1", 818.600, 711.770],
  ["TopMetal1", 894.200, 711.770],
  ["TopMetal1", 969.800, 711.770],
  ["TopMetal1", 1045.400, 711.770],
  ["TopMetal1", 1121.000, 711.770],
  ["TopMetal1", 1196.600, 711.770],
  ["TopMetal1", 1272.200, 711.770],
  ["TopMetal1", 1347.800, 711.770],
  ["TopMetal1", 62.600, 761.770],
  ["TopMetal1", 138.200, 761.770],
  ["TopMetal1", 213.800, 761.770],
  ["TopMetal1", 289.400, 761.770],
  ["TopMetal1", 365.000, 761.770],
  ["TopMetal1", 440.600, 761.770],
  ["TopMetal1", 516.200, 761.770],
  ["TopMetal1", 591.800, 761.770],
  ["TopMetal1", 667.400, 761.770],
  ["TopMetal1", 743.000, 761.770],
  ["TopMetal1", 818.600, 761.770],
  ["TopMetal1", 894.200, 761.770],
  ["TopMetal1", 969.800, 761.770],
  ["TopMetal1", 1045.400, 761.770],
  ["TopMetal1", 1121.000, 761.770],
  ["TopMetal1", 1196.600, 761.770],
  ["TopMetal1", 1272.200, 761.770],
  ["TopMetal1", 1347.800, 761.770],
  ["TopMetal1", 62.600, 811.770],
  ["TopMetal1", 138.200, 811.770],
  ["TopMetal1", 213.800, 811.770],
  ["TopMetal1", 289.400, 811.770],
  ["TopMetal1", 365.000, 811.770],
  ["TopMetal1", 440.600, 811.770],
  ["TopMetal1", 516.200, 811.770],
  ["TopMetal1", 591.800, 811.770],
  ["TopMetal1", 667.400, 811.770],
  ["TopMetal1", 743.000, 811.770],
  ["TopMetal1", 818.600, 811.770],
  ["TopMetal1", 894.200, 811.770],
  ["TopMetal1", 969.800, 811.770],
  ["TopMetal1", 1045.400, 811.770],
  ["TopMetal1", 1121.000, 811.770],
  ["TopMetal1", 1196.600, 811.770],
  ["TopMetal1", 1272.200, 811.770],
  ["TopMetal1", 1347.800, 811.770],
  ["TopMetal1", 62.600, 861.770],
  ["TopMetal1", 138.200, 861.770],
  ["TopMetal1", 213.800, 861.770],
  ["TopMetal1", 289.400, 861.770],
  ["TopMetal1", 365.000, 861.770],
  ["TopMetal1", 440.600, 861.770],
  ["TopMetal1", 516.200, 861.770],
  ["TopMetal1", 591.800, 861.770],
  ["TopMetal1", 667.400, 861.770],
  ["TopMetal1", 743.000, 861.770],
  ["TopMetal1", 818.600, 861.770],
  ["TopMetal1", 894.200, 861.770],
  ["TopMetal1", 969.800, 861.770],
  ["TopMetal1", 1045.400, 861.770],
  ["TopMetal1", 1121.000, 861.770],
  ["TopMetal1", 1196.600, 861.770],
  ["TopMetal1", 1272.200, 861.770],
  ["TopMetal1", 1347.800, 861.770],
]
