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

# Feed points of the partition's supply pins, in its own coordinates. The top's grid reaches each
# instance's pins only through the vias where its TopMetal2 straps cross them, and these are the
# crossings of u_voter0, the instance with the fewest, for VDD and of u_voter2, the instance with the fewest, for VSS. Written by 'make voter-ir-sources' from the top's final database.
[power]
sources.VDD = [
  ["TopMetal1", 24.800, 48.840],
  ["TopMetal1", 100.400, 48.840],
  ["TopMetal1", 176.000, 48.840],
  ["TopMetal1", 251.600, 48.840],
  ["TopMetal1", 327.200, 48.840],
  ["TopMetal1", 402.800, 48.840],
  ["TopMetal1", 478.400, 48.840],
  ["TopMetal1", 554.000, 48.840],
  ["TopMetal1", 629.600, 48.840],
  ["TopMetal1", 705.200, 48.840],
  ["TopMetal1", 780.800, 48.840],
  ["TopMetal1", 856.400, 48.840],
  ["TopMetal1", 932.000, 48.840],
  ["TopMetal1", 1007.600, 48.840],
  ["TopMetal1", 1083.200, 48.840],
  ["TopMetal1", 1158.800, 48.840],
  ["TopMetal1", 1234.400, 48.840],
  ["TopMetal1", 1310.000, 48.840],
  ["TopMetal1", 1385.600, 48.840],
  ["TopMetal1", 1461.200, 48.840],
  ["TopMetal1", 1536.800, 48.840],
  ["TopMetal1", 1612.400, 48.840],
  ["TopMetal1", 24.800, 98.840],
  ["TopMetal1", 100.400, 98.840],
  ["TopMetal1", 176.000, 98.840],
  ["TopMetal1", 251.600, 98.840],
  ["TopMetal1", 327.200, 98.840],
  ["TopMetal1", 402.800, 98.840],
  ["TopMetal1", 478.400, 98.840],
  ["TopMetal1", 554.000, 98.840],
  ["TopMetal1", 629.600, 98.840],
  ["TopMetal1", 705.200, 98.840],
  ["TopMetal1", 780.800, 98.840],
  ["TopMetal1", 856.400, 98.840],
  ["TopMetal1", 932.000, 98.840],
  ["TopMetal1", 1007.600, 98.840],
  ["TopMetal1", 1083.200, 98.840],
  ["TopMetal1", 1158.800, 98.840],
  ["TopMetal1", 1234.400, 98.840],
  ["TopMetal1", 1310.000, 98.840],
  ["TopMetal1", 1385.600, 98.840],
  ["TopMetal1", 1461.200, 98.840],
  ["TopMetal1", 1536.800, 98.840],
  ["TopMetal1", 1612.400, 98.840],
  ["TopMetal1", 24.800, 148.840],
  ["TopMetal1", 100.400, 148.840],
  ["TopMetal1", 176.000, 148.840],
  ["TopMetal1", 251.600, 148.840],
  ["TopMetal1", 327.200, 148.840],
  ["TopMetal1", 402.800, 148.840],
  ["TopMetal1", 478.400, 148.840],
  ["TopMetal1", 554.000, 148.840],
  ["TopMetal1", 629.600, 148.840],
  ["TopMetal1", 705.200, 148.840],
  ["TopMetal1", 780.800, 148.840],
  ["TopMetal1", 856.400, 148.840],
  ["TopMetal1", 932.000, 148.840],
  ["TopMetal1", 1007.600, 148.840],
  ["TopMetal1", 1083.200, 148.840],
  ["TopMetal1", 1158.800, 148.840],
  ["TopMetal1", 1234.400, 148.840],
  ["TopMetal1", 1310.000, 148.840],
  ["TopMetal1", 1385.600, 148.840],
  ["TopMetal1", 1461.200, 148.840],
  ["TopMetal1", 1536.800, 148.840],
  ["TopMetal1", 1612.400, 148.840],
  ["TopMetal1", 24.800, 198.840],
  ["TopMetal1", 100.400, 198.840],
  ["TopMetal1", 176.000, 198.840],
  ["TopMetal1", 251.600, 198.840],
  ["TopMetal1", 327.200, 198.840],
  ["TopMetal1", 402.800, 198.840],
  ["TopMetal1", 478.400, 198.840],
  ["TopMetal1", 554.000, 198.840],
  ["TopMetal1", 629.600, 198.840],
  ["TopMetal1", 705.200, 198.840],
  ["TopMetal1", 780.800, 198.840],
  ["TopMetal1", 856.400, 198.840],
  ["TopMetal1", 932.000, 198.840],
  ["TopMetal1", 1007.600, 198.840],
  ["TopMetal1", 1083.200, 198.840],
  ["TopMetal1", 1158.800, 198.840],
  ["TopMetal1", 1234.400, 198.840],
  ["TopMetal1", 1310.000, 198.840],
  ["TopMetal1", 1385.600, 198.840],
  ["TopMetal1", 1461.200, 198.840],
  ["TopMetal1", 1536.800, 198.840],
  ["TopMetal1", 1612.400, 198.840],
  ["TopMetal1", 24.800, 248.840],
  ["TopMetal1", 100.400, 248.840],
  ["TopMetal1", 176.000, 248.840],
  ["TopMetal1", 251.600, 248.840],
  ["TopMetal1", 327.200, 248.840],
  ["TopMetal1", 402.800, 248.840],
  ["TopMetal1", 478.400, 248.840],
  ["TopMetal1", 554.000, 248.840],
  ["TopMetal1", 629.600, 248.840],
  ["TopMetal1", 705.200, 248.840],
  ["TopMetal1", 780.800, 248.840],
  ["TopMetal1", 856.400, 248.840],
  ["TopMetal1", 932.000, 248.840],
  ["TopMetal1", 1007.600, 248.840],
  ["TopMetal1", 1083.200, 248.840],
  ["TopMetal1", 1158.800, 248.840],
  ["TopMetal1", 1234.400, 248.840],
  ["TopMetal1", 1310.000, 248.840],
  ["TopMetal1", 1385.600, 248.840],
  ["TopMetal1", 1461.200, 248.840],
  ["TopMetal1", 1536.800, 248.840],
  ["TopMetal1", 1612.400, 248.840],
  ["TopMetal1", 24.800, 298.840],
  ["TopMetal1", 100.400, 298.840],
  ["TopMetal1", 176.000, 298.840],
  ["TopMetal1", 251.600, 298.840],
  ["TopMetal1", 327.200, 298.840],
  ["TopMetal1", 402.800, 298.840],
  ["TopMetal1", 478.400, 298.840],
  ["TopMetal1", 554.000, 298.840],
  ["TopMetal1", 629.600, 298.840],
  ["TopMetal1", 705.200, 298.840],
  ["TopMetal1", 780.800, 298.840],
  ["TopMetal1", 856.400, 298.840],
  ["TopMetal1", 932.000, 298.840],
  ["TopMetal1", 1007.600, 298.840],
  ["TopMetal1", 1083.200, 298.840],
  ["TopMetal1", 1158.800, 298.840],
  ["TopMetal1", 1234.400, 298.840],
  ["TopMetal1", 1310.000, 298.840],
  ["TopMetal1", 1385.600, 298.840],
  ["TopMetal1", 1461.200, 298.840],
  ["TopMetal1", 1536.800, 298.840],
  ["TopMetal1", 1612.400, 298.840],
  ["TopMetal1", 24.800, 348.840],
  ["TopMetal1", 100.400, 348.840],
  ["TopMetal1", 176.000, 348.840],
  ["TopMetal1", 251.600, 348.840],
  ["TopMetal1", 327.200, 348.840],
  ["TopMetal1", 402.800, 348.840],
  ["TopMetal1", 478.400, 348.840],
  ["TopMetal1", 554.000, 348.840],
  ["TopMetal1", 629.600, 348.840],
  ["TopMetal1", 705.200, 348.840],
  ["TopMetal1", 780.800, 348.840],
  ["TopMetal1", 856.400, 348.840],
  ["TopMetal1", 932.000, 348.840],
  ["TopMetal1", 1007.600, 348.840],
  ["TopMetal1", 1083.200, 348.840],
  ["TopMetal1", 1158.800, 348.840],
  ["TopMetal1", 1234.400, 348.840],
  ["TopMetal1", 1310.000, 348.840],
  ["TopMetal1", 1385.600, 348.840],
  ["TopMetal1", 1461.200, 348.840],
  ["TopMetal1", 1536.800, 348.840],
  ["TopMetal1", 1612.400, 348.840],
  ["TopMetal1", 24.800, 398.840],
  ["TopMetal1", 100.400, 398.840],
  ["TopMetal1", 176.000, 398.840],
  ["TopMetal1", 251.600, 398.840],
  ["TopMetal1", 327.200, 398.840],
  ["TopMetal1", 402.800, 398.840],
  ["TopMetal1", 478.400, 398.840],
  ["TopMetal1", 554.000, 398.840],
  ["TopMetal1", 629.600, 398.840],
  ["TopMetal1", 705.200, 398.840],
  ["TopMetal1", 780.800, 398.840],
  ["TopMetal1", 856.400, 398.840],
  ["TopMetal1", 932.000, 398.840],
  ["TopMetal1", 1007.600, 398.840],
  ["TopMetal1", 1083.200, 398.840],
  ["TopMetal1", 1158.800, 398.840],
  ["TopMetal1", 1234.400, 398.840],
  ["TopMetal1", 1310.000, 398.840],
  ["TopMetal1", 1385.600, 398.840],
  ["TopMetal1", 1461.200, 398.840],
  ["TopMetal1", 1536.800, 398.840],
  ["TopMetal1", 1612.400, 398.840],
  ["TopMetal1", 24.800, 448.840],
  ["TopMetal1", 100.400, 448.840],
  ["TopMetal1", 176.000, 448.840],
  ["TopMetal1", 251.600, 448.840],
  ["TopMetal1", 327.200, 448.840],
  ["TopMetal1", 402.800, 448.840],
  ["TopMetal1", 478.400, 448.840],
  ["TopMetal1", 554.000, 448.840],
  ["TopMetal1", 629.600, 448.840],
  ["TopMetal1", 705.200, 448.840],
  ["TopMetal1", 780.800, 448.840],
  ["TopMetal1", 856.400, 448.840],
  ["TopMetal1", 932.000, 448.840],
  ["TopMetal1", 1007.600, 448.840],
  ["TopMetal1", 1083.200, 448.840],
  ["TopMetal1", 1158.800, 448.840],
  ["TopMetal1", 1234.400, 448.840],
  ["TopMetal1", 1310.000, 448.840],
  ["TopMetal1", 1385.600, 448.840],
  ["TopMetal1", 1461.200, 448.840],
  ["TopMetal1", 1536.800, 448.840],
  ["TopMetal1", 1612.400, 448.840],
  ["TopMetal1", 24.800, 498.840],
  ["TopMetal1", 100.400, 498.840],
  ["TopMetal1", 176.000, 498.840],
  ["TopMetal1", 251.600, 498.840],
  ["TopMetal1", 327.200, 498.840],
  ["TopMetal1", 402.800, 498.840],
  ["TopMetal1", 478.400, 498.840],
  ["TopMetal1", 554.000, 498.840],
  ["TopMetal1", 629.600, 498.840],
  ["TopMetal1", 705.200, 498.840],
  ["TopMetal1", 780.800, 498.840],
  ["TopMetal1", 856.400, 498.840],
  ["TopMetal1", 932.000, 498.840],
  ["TopMetal1", 1007.600, 498.840],
  ["TopMetal1", 1083.200, 498.840],
  ["TopMetal1", 1158.800, 498.840],
  ["TopMetal1", 1234.400, 498.840],
  ["TopMetal1", 1310.000, 498.840],
  ["TopMetal1", 1385.600, 498.840],
  ["TopMetal1", 1461.200, 498.840],
  ["TopMetal1", 1536.800, 498.840],
  ["TopMetal1", 1612.400, 498.840],
  ["TopMetal1", 24.800, 548.840],
  ["TopMetal1", 100.400, 548.840],
  ["TopMetal1", 176.000, 548.840],
  ["TopMetal1", 251.600, 548.840],
  ["TopMetal1", 327.200, 548.840],
  ["TopMetal1", 402.800, 548.840],
  ["TopMetal1", 478.400, 548.840],
  ["TopMetal1", 554.000, 548.840],
  ["TopMetal1", 629.600, 548.840],
  ["TopMetal1", 705.200, 548.840],
  ["TopMetal1", 780.800, 548.840],
  ["TopMetal1", 856.400, 548.840],
  ["TopMetal1", 932.000, 548.840],
  ["TopMetal1", 1007.600, 548.840],
  ["TopMetal1", 1083.200, 548.840],
  ["TopMetal1", 1158.800, 548.840],
  ["TopMetal1", 1234.400, 548.840],
  ["TopMetal1", 1310.000, 548.840],
  ["TopMetal1", 1385.600, 548.840],
  ["TopMetal1", 1461.200, 548.840],
  ["TopMetal1", 1536.800, 548.840],
  ["TopMetal1", 1612.400, 548.840],
  ["TopMetal1", 24.800, 598.840],
  ["TopMetal1", 100.400, 598.840],
  ["TopMetal1", 176.000, 598.840],
  ["TopMetal1", 251.600, 598.840],
  ["TopMetal1", 327.200, 598.840],
  ["TopMetal1", 402.800, 598.840],
  ["TopMetal1", 478.400, 598.840],
  ["TopMetal1", 554.000, 598.840],
  ["TopMetal1", 629.600, 598.840],
  ["TopMetal1", 705.200, 598.840],
  ["TopMetal1", 780.800, 598.840],
  ["TopMetal1", 856.400, 598.840],
  ["TopMetal1", 932.000, 598.840],
  ["TopMetal1", 1007.600, 598.840],
  ["TopMetal1", 1083.200, 598.840],
  ["TopMetal1", 1158.800, 598.840],
  ["TopMetal1", 1234.400, 598.840],
  ["TopMetal1", 1310.000, 598.840],
  ["TopMetal1", 1385.600, 598.840],
  ["TopMetal1", 1461.200, 598.840],
  ["TopMetal1", 1536.800, 598.840],
  ["TopMetal1", 1612.400, 598.840],
  ["TopMetal1", 24.800, 648.840],
  ["TopMetal1", 100.400, 648.840],
  ["TopMetal1", 176.000, 648.840],
  ["TopMetal1", 251.600, 648.840],
  ["TopMetal1", 327.200, 648.840],
  ["TopMetal1", 402.800, 648.840],
  ["TopMetal1", 478.400, 648.840],
  ["TopMetal1", 554.000, 648.840],
  ["TopMetal1", 629.600, 648.840],
  ["TopMetal1", 705.200, 648.840],
  ["TopMetal1", 780.800, 648.840],
  ["TopMetal1", 856.400, 648.840],
  ["TopMetal1", 932.000, 648.840],
  ["TopMetal1", 1007.600, 648.840],
  ["TopMetal1", 1083.200, 648.840],
  ["TopMetal1", 1158.800, 648.840],
  ["TopMetal1", 1234.400, 648.840],
  ["TopMetal1", 1310.000, 648.840],
  ["TopMetal1", 1385.600, 648.840],
  ["TopMetal1", 1461.200, 648.840],
  ["TopMetal1", 1536.800, 648.840],
  ["TopMetal1", 1612.400, 648.840],
  ["TopMetal1", 24.800, 698.840],
  ["TopMetal1", 100.400, 698.840],
  ["TopMetal1", 176.000, 698.840],
  ["TopMetal1", 251.600, 698.840],
  ["TopMetal1", 327.200, 698.840],
  ["TopMetal1", 402.800, 698.840],
  ["TopMetal1", 478.400, 698.840],
  ["TopMetal1", 554.000, 698.840],
  ["TopMetal1", 629.600, 698.840],
  ["TopMetal1", 705.200, 698.840],
  ["TopMetal1", 780.800, 698.840],
  ["TopMetal1", 856.400, 698.840],
  ["TopMetal1", 932.000, 698.840],
  ["TopMetal1", 1007.600, 698.840],
  ["TopMetal1", 1083.200, 698.840],
  ["TopMetal1", 1158.800, 698.840],
  ["TopMetal1", 1234.400, 698.840],
  ["TopMetal1", 1310.000, 698.840],
  ["TopMetal1", 1385.600, 698.840],
  ["TopMetal1", 1461.200, 698.840],
  ["TopMetal1", 1536.800, 698.840],
  ["TopMetal1", 1612.400, 698.840],
  ["TopMetal1", 24.800, 748.840],
  ["TopMetal1", 100.400, 748.840],
  ["TopMetal1", 176.000, 748.840],
  ["TopMetal1", 251.600, 748.840],
  ["TopMetal1", 327.200, 748.840],
  ["TopMetal1", 402.800, 748.840],
  ["TopMetal1", 478.400, 748.840],
  ["TopMetal1", 554.000, 748.840],
  ["TopMetal1", 629.600, 748.840],
  ["TopMetal1", 705.200, 748.840],
  ["TopMetal1", 780.800, 748.840],
  ["TopMetal1", 856.400, 748.840],
  ["TopMetal1", 932.000, 748.840],
  ["TopMetal1", 1007.600, 748.840],
  ["TopMetal1", 1083.200, 748.840],
  ["TopMetal1", 1158.800, 748.840],
  ["TopMetal1", 1234.400, 748.840],
  ["TopMetal1", 1310.000, 748.840],
  ["TopMetal1", 1385.600, 748.840],
  ["TopMetal1", 1461.200, 748.840],
  ["TopMetal1", 1536.800, 748.840],
  ["TopMetal1", 1612.400, 748.840],
  ["TopMetal1", 24.800, 798.840],
  ["TopMetal1", 100.400, 798.840],
  ["TopMetal1", 176.000, 798.840],
  ["TopMetal1", 251.600, 798.840],
  ["TopMetal1", 327.200, 798.840],
  ["TopMetal1", 402.800, 798.840],
  ["TopMetal1", 478.400, 798.840],
  ["TopMetal1", 554.000, 798.840],
  ["TopMetal1", 629.600, 798.840],
  ["TopMetal1", 705.200, 798.840],
  ["TopMetal1", 780.800, 798.840],
  ["TopMetal1", 856.400, 798.840],
  ["TopMetal1", 932.000, 798.840],
  ["TopMetal1", 1007.600, 798.840],
  ["TopMetal1", 1083.200, 798.840],
  ["TopMetal1", 1158.800, 798.840],
  ["TopMetal1", 1234.400, 798.840],
  ["TopMetal1", 1310.000, 798.840],
  ["TopMetal1", 1385.600, 798.840],
  ["TopMetal1", 1461.200, 798.840],
  ["TopMetal1", 1536.800, 798.840],
  ["TopMetal1", 1612.400, 798.840],
  ["TopMetal1", 24.800, 848.840],
  ["TopMetal1", 100.400, 848.840],
  ["TopMetal1", 176.000, 848.840],
  ["TopMetal1", 251.600, 848.840],
  ["TopMetal1", 327.200, 848.840],
  ["TopMetal1", 402.800, 848.840],
  ["TopMetal1", 478.400, 848.840],
  ["TopMetal1", 554.000, 848.840],
  ["TopMetal1", 629.600, 848.840],
  ["TopMetal1", 705.200, 848.840],
  ["TopMetal1", 780.800, 848.840],
  ["TopMetal1", 856.400, 848.840],
  ["TopMetal1", 932.000, 848.840],
  ["TopMetal1", 1007.600, 848.840],
  ["TopMetal1", 1083.200, 848.840],
  ["TopMetal1", 1158.800, 848.840],
  ["TopMetal1", 1234.400, 848.840],
  ["TopMetal1", 1310.000, 848.840],
  ["TopMetal1", 1385.600, 848.840],
  ["TopMetal1", 1461.200, 848.840],
  ["TopMetal1", 1536.800, 848.840],
  ["TopMetal1", 1612.400, 848.840],
  ["TopMetal1", 24.800, 898.840],
  ["TopMetal1", 100.400, 898.840],
  ["TopMetal1", 176.000, 898.840],
  ["TopMetal1", 251.600, 898.840],
  ["TopMetal1", 327.200, 898.840],
  ["TopMetal1", 402.800, 898.840],
  ["TopMetal1", 478.400, 898.840],
  ["TopMetal1", 554.000, 898.840],
  ["TopMetal1", 629.600, 898.840],
  ["TopMetal1", 705.200, 898.840],
  ["TopMetal1", 780.800, 898.840],
  ["TopMetal1", 856.400, 898.840],
  ["TopMetal1", 932.000, 898.840],
  ["TopMetal1", 1007.600, 898.840],
  ["TopMetal1", 1083.200, 898.840],
  ["TopMetal1", 1158.800, 898.840],
  ["TopMetal1", 1234.400, 898.840],
  ["TopMetal1", 1310.000, 898.840],
  ["TopMetal1", 1385.600, 898.840],
  ["TopMetal1", 1461.200, 898.840],
  ["TopMetal1", 1536.800, 898.840],
  ["TopMetal1", 1612.400, 898.840],
  ["TopMetal1", 24.800, 948.840],
  ["TopMetal1", 100.400, 948.840],
  ["TopMetal1", 176.000, 948.840],
  ["TopMetal1", 251.600, 948.840],
  ["TopMetal1", 327.200, 948.840],
  ["TopMetal1", 402.800, 948.840],
  ["TopMetal1", 478.400, 948.840],
  ["TopMetal1", 554.000, 948.840],
  ["TopMetal1", 629.600, 948.840],
  ["TopMetal1", 705.200, 948.840],
  ["TopMetal1", 780.800, 948.840],
  ["TopMetal1", 856.400, 948.840],
  ["TopMetal1", 932.000, 948.840],
  ["TopMetal1", 1007.600, 948.840],
  ["TopMetal1", 1083.200, 948.840],
  ["TopMetal1", 1158.800, 948.840],
  ["TopMetal1", 1234.400, 948.840],
  ["TopMetal1", 1310.000, 948.840],
  ["TopMetal1", 1385.600, 948.840],
  ["TopMetal1", 1461.200, 948.840],
  ["TopMetal1", 1536.800, 948.840],
  ["TopMetal1", 1612.400, 948.840],
  ["TopMetal1", 24.800, 998.840],
  ["TopMetal1", 100.400, 998.840],
  ["TopMetal1", 176.000, 998.840],
  ["TopMetal1", 251.600, 998.840],
  ["TopMetal1", 327.200, 998.840],
  ["TopMetal1", 402.800, 998.840],
  ["TopMetal1", 478.400, 998.840],
  ["TopMetal1", 554.000, 998.840],
  ["TopMetal1", 629.600, 998.840],
  ["TopMetal1", 705.200, 998.840],
  ["TopMetal1", 780.800, 998.840],
  ["TopMetal1", 856.400, 998.840],
  ["TopMetal1", 932.000, 998.840],
  ["TopMetal1", 1007.600, 998.840],
  ["TopMetal1", 1083.200, 998.840],
  ["TopMetal1", 1158.800, 998.840],
  ["TopMetal1", 1234.400, 998.840],
  ["TopMetal1", 1310.000, 998.840],
  ["TopMetal1", 1385.600, 998.840],
  ["TopMetal1", 1461.200, 998.840],
  ["TopMetal1", 1536.800, 998.840],
  ["TopMetal1", 1612.400, 998.840],
  ["TopMetal1", 24.800, 1048.840],
  ["TopMetal1", 100.400, 1048.840],
  ["TopMetal1", 176.000, 1048.840],
  ["TopMetal1", 251.600, 1048.840],
  ["TopMetal1", 327.200, 1048.840],
  ["TopMetal1", 402.800, 1048.840],
  ["TopMetal1", 478.400, 1048.840],
  ["TopMetal1", 554.000, 1048.840],
  ["TopMetal1", 629.600, 1048.840],
  ["TopMetal1", 705.200, 1048.840],
  ["TopMetal1", 780.800, 1048.840],
  ["TopMetal1", 856.400, 1048.840],
  ["TopMetal1", 932.000, 1048.840],
  ["TopMetal1", 1007.600, 1048.840],
  ["TopMetal1", 1083.200, 1048.840],
  ["TopMetal1", 1158.800, 1048.840],
  ["TopMetal1", 1234.400, 1048.840],
  ["TopMetal1", 1310.000, 1048.840],
  ["TopMetal1", 1385.600, 1048.840],
  ["TopMetal1", 1461.200, 1048.840],
  ["TopMetal1", 1536.800, 1048.840],
  ["TopMetal1", 1612.400, 1048.840],
  ["TopMetal1", 24.800, 1091.490],
  ["TopMetal1", 100.400, 1091.490],
  ["TopMetal1", 176.000, 1091.490],
  ["TopMetal1", 251.600, 1091.490],
  ["TopMetal1", 327.200, 1091.490],
  ["TopMetal1", 402.800, 1091.490],
  ["TopMetal1", 478.400, 1091.490],
  ["TopMetal1", 554.000, 1091.490],
  ["TopMetal1", 629.600, 1091.490],
  ["TopMetal1", 705.200, 1091.695],
  ["TopMetal1", 780.800, 1091.695],
  ["TopMetal1", 856.400, 1091.695],
  ["TopMetal1", 932.000, 1091.695],
  ["TopMetal1", 1007.600, 1091.695],
  ["TopMetal1", 1083.200, 1091.695],
  ["TopMetal1", 1158.800, 1091.695],
  ["TopMetal1", 1234.400, 1091.695],
  ["TopMetal1", 1310.000, 1091.695],
  ["TopMetal1", 1385.600, 1091.695],
  ["TopMetal1", 1461.200, 1091.695],
  ["TopMetal1", 1536.800, 1091.695],
  ["TopMetal1", 1612.400, 1091.695],
]
sources.VSS = [
  ["TopMetal1", 62.600, 49.700],
  ["TopMetal1", 138.200, 49.700],
  ["TopMetal1", 213.800, 49.700],
  ["TopMetal1", 289.400, 49.700],
  ["TopMetal1", 365.000, 49.700],
  ["TopMetal1", 440.600, 49.700],
  ["TopMetal1", 516.200, 49.700],
  ["TopMetal1", 591.800, 49.700],
  ["TopMetal1", 667.400, 49.700],
  ["TopMetal1", 743.000, 49.700],
  ["TopMetal1", 818.600, 49.700],
  ["TopMetal1", 894.200, 49.700],
  ["TopMetal1", 969.800, 49.700],
  ["TopMetal1", 1045.400, 49.700],
  ["TopMetal1", 1121.000, 49.700],
  ["TopMetal1", 1196.600, 49.700],
  ["TopMetal1", 1272.200, 49.700],
  ["TopMetal1", 1347.800, 49.700],
  ["TopMetal1", 1423.400, 49.700],
  ["TopMetal1", 1499.000, 49.700],
  ["TopMetal1", 1574.600, 49.700],
  ["TopMetal1", 62.600, 99.700],
  ["TopMetal1", 138.200, 99.700],
  ["TopMetal1", 213.800, 99.700],
  ["TopMetal1", 289.400, 99.700],
  ["TopMetal1", 365.000, 99.700],
  ["TopMetal1", 440.600, 99.700],
  ["TopMetal1", 516.200, 99.700],
  ["TopMetal1", 591.800, 99.700],
  ["TopMetal1", 667.400, 99.700],
  ["TopMetal1", 743.000, 99.700],
  ["TopMetal1", 818.600, 99.700],
  ["TopMetal1", 894.200, 99.700],
  ["TopMetal1", 969.800, 99.700],
  ["TopMetal1", 1045.400, 99.700],
  ["TopMetal1", 1121.000, 99.700],
  ["TopMetal1", 1196.600, 99.700],
  ["TopMetal1", 1272.200, 99.700],
  ["TopMetal1", 1347.800, 99.700],
  ["TopMetal1", 1423.400, 99.700],
  ["TopMetal1", 1499.000, 99.700],
  ["TopMetal1", 1574.600, 99.700],
  ["TopMetal1", 62.600, 149.700],
  ["TopMetal1", 138.200, 149.700],
  ["TopMetal1", 213.800, 149.700],
  ["TopMetal1", 289.400, 149.700],
  ["TopMetal1", 365.000, 149.700],
  ["TopMetal1", 440.600, 149.700],
  ["TopMetal1", 516.200, 149.700],
  ["TopMetal1", 591.800, 149.700],
  ["TopMetal1", 667.400, 149.700],
  ["TopMetal1", 743.000, 149.700],
  ["TopMetal1", 818.600, 149.700],
  ["TopMetal1", 894.200, 149.700],
  ["TopMetal1", 969.800, 149.700],
  ["TopMetal1", 1045.400, 149.700],
  ["TopMetal1", 1121.000, 149.700],
  ["TopMetal1", 1196.600, 149.700],
  ["TopMetal1", 1272.200, 149.700],
  ["TopMetal1", 1347.800, 149.700],
  ["TopMetal1", 1423.400, 149.700],
  ["TopMetal1", 1499.000, 149.700],
  ["TopMetal1", 1574.600, 149.700],
  ["TopMetal1", 62.600, 199.700],
  ["TopMetal1", 138.200, 199.700],
  ["TopMetal1", 213.800, 199.700],
  ["TopMetal1", 289.400, 199.700],
  ["TopMetal1", 365.000, 199.700],
  ["TopMetal1", 440.600, 199.700],
  ["TopMetal1", 516.200, 199.700],
  ["TopMetal1", 591.800, 199.700],
  ["TopMetal1", 667.400, 199.700],
  ["TopMetal1", 743.000, 199.700],
  ["TopMetal1", 818.600, 199.700],
  ["TopMetal1", 894.200, 199.700],
  ["TopMetal1", 969.800, 199.700],
  ["TopMetal1", 1045.400, 199.700],
  ["TopMetal1", 1121.000, 199.700],
  ["TopMetal1", 1196.600, 199.700],
  ["TopMetal1", 1272.200, 199.700],
  ["TopMetal1", 1347.800, 199.700],
  ["TopMetal1", 1423.400, 199.700],
  ["TopMetal1", 1499.000, 199.700],
  ["TopMetal1", 1574.600, 199.700],
  ["TopMetal1", 62.600, 249.700],
  ["TopMetal1", 138.200, 249.700],
  ["TopMetal1", 213.800, 249.700],
  ["TopMetal1", 289.400, 249.700],
  ["TopMetal1", 365.000, 249.700],
  ["TopMetal1", 440.600, 249.700],
  ["TopMetal1", 516.200, 249.700],
  ["TopMetal1", 591.800, 249.700],
  ["TopMetal1", 667.400, 249.700],
  ["TopMetal1", 743.000, 249.700],
  ["TopMetal1", 818.600, 249.700],
  ["TopMetal1", 894.200, 249.700],
  ["TopMetal1", 969.800, 249.700],
  ["TopMetal1", 1045.400, 249.700],
  ["TopMetal1", 1121.000, 249.700],
  ["TopMetal1", 1196.600, 249.700],
  ["TopMetal1", 1272.200, 249.700],
  ["TopMetal1", 1347.800, 249.700],
  ["TopMetal1", 1423.400, 249.700],
  ["TopMetal1", 1499.000, 249.700],
  ["TopMetal1", 1574.600, 249.700],
  ["TopMetal1", 62.600, 299.700],
  ["TopMetal1", 138.200, 299.700],
  ["TopMetal1", 213.800, 299.700],
  ["TopMetal1", 289.400, 299.700],
  ["TopMetal1", 365.000, 299.700],
  ["TopMetal1", 440.600, 299.700],
  ["TopMetal1", 516.200, 299.700],
  ["TopMetal1", 591.800, 299.700],
  ["TopMetal1", 667.400, 299.700],
  ["TopMetal1", 743.000, 299.700],
  ["TopMetal1", 818.600, 299.700],
  ["TopMetal1", 894.200, 299.700],
  ["TopMetal1", 969.800, 299.700],
  ["TopMetal1", 1045.400, 299.700],
  ["TopMetal1", 1121.000, 299.700],
  ["TopMetal1", 1196.600, 299.700],
  ["TopMetal1", 1272.200, 299.700],
  ["TopMetal1", 1347.800, 299.700],
  ["TopMetal1", 1423.400, 299.700],
  ["TopMetal1", 1499.000, 299.700],
  ["TopMetal1", 1574.600, 299.700],
  ["TopMetal1", 62.600, 349.700],
  ["TopMetal1", 138.200, 349.700],
  ["TopMetal1", 213.800, 349.700],
  ["TopMetal1", 289.400, 349.700],
  ["TopMetal1", 365.000, 349.700],
  ["TopMetal1", 440.600, 349.700],
  ["TopMetal1", 516.200, 349.700],
  ["TopMetal1", 591.800, 349.700],
  ["TopMetal1", 667.400, 349.700],
  ["TopMetal1", 743.000, 349.700],
  ["TopMetal1", 818.600, 349.700],
  ["TopMetal1", 894.200, 349.700],
  ["TopMetal1", 969.800, 349.700],
  ["TopMetal1", 1045.400, 349.700],
  ["TopMetal1", 1121.000, 349.700],
  ["TopMetal1", 1196.600, 349.700],
  ["TopMetal1", 1272.200, 349.700],
  ["TopMetal1", 1347.800, 349.700],
  ["TopMetal1", 1423.400, 349.700],
  ["TopMetal1", 1499.000, 349.700],
  ["TopMetal1", 1574.600, 349.700],
  ["TopMetal1", 62.600, 399.700],
  ["TopMetal1", 138.200, 399.700],
  ["TopMetal1", 213.800, 399.700],
  ["TopMetal1", 289.400, 399.700],
  ["TopMetal1", 365.000, 399.700],
  ["TopMetal1", 440.600, 399.700],
  ["TopMetal1", 516.200, 399.700],
  ["TopMetal1", 591.800, 399.700],
  ["TopMetal1", 667.400, 399.700],
  ["TopMetal1", 743.000, 399.700],
  ["TopMetal1", 818.600, 399.700],
  ["TopMetal1", 894.200, 399.700],
  ["TopMetal1", 969.800, 399.700],
  ["TopMetal1", 1045.400, 399.700],
  ["TopMetal1", 1121.000, 399.700],
  ["TopMetal1", 1196.600, 399.700],
  ["TopMetal1", 1272.200, 399.700],
  ["TopMetal1", 1347.800, 399.700],
  ["TopMetal1", 1423.400, 399.700],
  ["TopMetal1", 1499.000, 399.700],
  ["TopMetal1", 1574.600, 399.700],
  ["TopMetal1", 62.600, 449.700],
  ["TopMetal1", 138.200, 449.700],
  ["TopMetal1", 213.800, 449.700],
  ["TopMetal1", 289.400, 449.700],
  ["TopMetal1", 365.000, 449.700],
  ["TopMetal1", 440.600, 449.700],
  ["TopMetal1", 516.200, 449.700],
  ["TopMetal1", 591.800, 449.700],
  ["TopMetal1", 667.400, 449.700],
  ["TopMetal1", 743.000, 449.700],
  ["TopMetal1", 818.600, 449.700],
  ["TopMetal1", 894.200, 449.700],
  ["TopMetal1", 969.800, 449.700],
  ["TopMetal1", 1045.400, 449.700],
  ["TopMetal1", 1121.000, 449.700],
  ["TopMetal1", 1196.600, 449.700],
  ["TopMetal1", 1272.200, 449.700],
  ["TopMetal1", 1347.800, 449.700],
  ["TopMetal1", 1423.400, 449.700],
  ["TopMetal1", 1499.000, 449.700],
  ["TopMetal1", 1574.600, 449.700],
  ["TopMetal1", 62.600, 499.700],
  ["TopMetal1", 138.200, 499.700],
  ["TopMetal1", 213.800, 499.700],
  ["TopMetal1", 289.400, 499.700],
  ["TopMetal1", 365.000, 499.700],
  ["TopMetal1", 440.600, 499.700],
  ["TopMetal1", 516.200, 499.700],
  ["TopMetal1", 591.800, 499.700],
  ["TopMetal1", 667.400, 499.700],
  ["TopMetal1", 743.000, 499.700],
  ["TopMetal1", 818.600, 499.700],
  ["TopMetal1", 894.200, 499.700],
  ["TopMetal1", 969.800, 499.700],
  ["TopMetal1", 1045.400, 499.700],
  ["TopMetal1", 1121.000, 499.700],
  ["TopMetal1", 1196.600, 499.700],
  ["TopMetal1", 1272.200, 499.700],
  ["TopMetal1", 1347.800, 499.700],
  ["TopMetal1", 1423.400, 499.700],
  ["TopMetal1", 1499.000, 499.700],
  ["TopMetal1", 1574.600, 499.700],
  ["TopMetal1", 62.600, 549.700],
  ["TopMetal1", 138.200, 549.700],
  ["TopMetal1", 213.800, 549.700],
  ["TopMetal1", 289.400, 549.700],
  ["TopMetal1", 365.000, 549.700],
  ["TopMetal1", 440.600, 549.700],
  ["TopMetal1", 516.200, 549.700],
  ["TopMetal1", 591.800, 549.700],
  ["TopMetal1", 667.400, 549.700],
  ["TopMetal1", 743.000, 549.700],
  ["TopMetal1", 818.600, 549.700],
  ["TopMetal1", 894.200, 549.700],
  ["TopMetal1", 969.800, 549.700],
  ["TopMetal1", 1045.400, 549.700],
  ["TopMetal1", 1121.000, 549.700],
  ["TopMetal1", 1196.600, 549.700],
  ["TopMetal1", 1272.200, 549.700],
  ["TopMetal1", 1347.800, 549.700],
  ["TopMetal1", 1423.400, 549.700],
  ["TopMetal1", 1499.000, 549.700],
  ["TopMetal1", 1574.600, 549.700],
  ["TopMetal1", 62.600, 599.700],
  ["TopMetal1", 138.200, 599.700],
  ["TopMetal1", 213.800, 599.700],
  ["TopMetal1", 289.400, 599.700],
  ["TopMetal1", 365.000, 599.700],
  ["TopMetal1", 440.600, 599.700],
  ["TopMetal1", 516.200, 599.700],
  ["TopMetal1", 591.800, 599.700],
  ["TopMetal1", 667.400, 599.700],
  ["TopMetal1", 743.000, 599.700],
  ["TopMetal1", 818.600, 599.700],
  ["TopMetal1", 894.200, 599.700],
  ["TopMetal1", 969.800, 599.700],
  ["TopMetal1", 1045.400, 599.700],
  ["TopMetal1", 1121.000, 599.700],
  ["TopMetal1", 1196.600, 599.700],
  ["TopMetal1", 1272.200, 599.700],
  ["TopMetal1", 1347.800, 599.700],
  ["TopMetal1", 1423.400, 599.700],
  ["TopMetal1", 1499.000, 599.700],
  ["TopMetal1", 1574.600, 599.700],
  ["TopMetal1", 62.600, 649.700],
  ["TopMetal1", 138.200, 649.700],
  ["TopMetal1", 213.800, 649.700],
  ["TopMetal1", 289.400, 649.700],
  ["TopMetal1", 365.000, 649.700],
  ["TopMetal1", 440.600, 649.700],
  ["TopMetal1", 516.200, 649.700],
  ["TopMetal1", 591.800, 649.700],
  ["TopMetal1", 667.400, 649.700],
  ["TopMetal1", 743.000, 649.700],
  ["TopMetal1", 818.600, 649.700],
  ["TopMetal1", 894.200, 649.700],
  ["TopMetal1", 969.800, 649.700],
  ["TopMetal1", 1045.400, 649.700],
  ["TopMetal1", 1121.000, 649.700],
  ["TopMetal1", 1196.600, 649.700],
  ["TopMetal1", 1272.200, 649.700],
  ["TopMetal1", 1347.800, 649.700],
  ["TopMetal1", 1423.400, 649.700],
  ["TopMetal1", 1499.000, 649.700],
  ["TopMetal1", 1574.600, 649.700],
  ["TopMetal1", 62.600, 699.700],
  ["TopMetal1", 138.200, 699.700],
  ["TopMetal1", 213.800, 699.700],
  ["TopMetal1", 289.400, 699.700],
  ["TopMetal1", 365.000, 699.700],
  ["TopMetal1", 440.600, 699.700],
  ["TopMetal1", 516.200, 699.700],
  ["TopMetal1", 591.800, 699.700],
  ["TopMetal1", 667.400, 699.700],
  ["TopMetal1", 743.000, 699.700],
  ["TopMetal1", 818.600, 699.700],
  ["TopMetal1", 894.200, 699.700],
  ["TopMetal1", 969.800, 699.700],
  ["TopMetal1", 1045.400, 699.700],
  ["TopMetal1", 1121.000, 699.700],
  ["TopMetal1", 1196.600, 699.700],
  ["TopMetal1", 1272.200, 699.700],
  ["TopMetal1", 1347.800, 699.700],
  ["TopMetal1", 1423.400, 699.700],
  ["TopMetal1", 1499.000, 699.700],
  ["TopMetal1", 1574.600, 699.700],
  ["TopMetal1", 62.600, 749.700],
  ["TopMetal1", 138.200, 749.700],
  ["TopMetal1", 213.800, 749.700],
  ["TopMetal1", 289.400, 749.700],
  ["TopMetal1", 365.000, 749.700],
  ["TopMetal1", 440.600, 749.700],
  ["TopMetal1", 516.200, 749.700],
  ["TopMetal1", 591.800, 749.700],
  ["TopMetal1", 667.400, 749.700],
  ["TopMetal1", 743.000, 749.700],
  ["TopMetal1", 818.600, 749.700],
  ["TopMetal1", 894.200, 749.700],
  ["TopMetal1", 969.800, 749.700],
  ["TopMetal1", 1045.400, 749.700],
  ["TopMetal1", 1121.000, 749.700],
  ["TopMetal1", 1196.600, 749.700],
  ["TopMetal1", 1272.200, 749.700],
  ["TopMetal1", 1347.800, 749.700],
  ["TopMetal1", 1423.400, 749.700],
  ["TopMetal1", 1499.000, 749.700],
  ["TopMetal1", 1574.600, 749.700],
  ["TopMetal1", 62.600, 799.700],
  ["TopMetal1", 138.200, 799.700],
  ["TopMetal1", 213.800, 799.700],
  ["TopMetal1", 289.400, 799.700],
  ["TopMetal1", 365.000, 799.700],
  ["TopMetal1", 440.600, 799.700],
  ["TopMetal1", 516.200, 799.700],
  ["TopMetal1", 591.800, 799.700],
  ["TopMetal1", 667.400, 799.700],
  ["TopMetal1", 743.000, 799.700],
  ["TopMetal1", 818.600, 799.700],
  ["TopMetal1", 894.200, 799.700],
  ["TopMetal1", 969.800, 799.700],
  ["TopMetal1", 1045.400, 799.700],
  ["TopMetal1", 1121.000, 799.700],
  ["TopMetal1", 1196.600, 799.700],
  ["TopMetal1", 1272.200, 799.700],
  ["TopMetal1", 1347.800, 799.700],
  ["TopMetal1", 1423.400, 799.700],
  ["TopMetal1", 1499.000, 799.700],
  ["TopMetal1", 1574.600, 799.700],
  ["TopMetal1", 62.600, 849.700],
  ["TopMetal1", 138.200, 849.700],
  ["TopMetal1", 213.800, 849.700],
  ["TopMetal1", 289.400, 849.700],
  ["TopMetal1", 365.000, 849.700],
  ["TopMetal1", 440.600, 849.700],
  ["TopMetal1", 516.200, 849.700],
  ["TopMetal1", 591.800, 849.700],
  ["TopMetal1", 667.400, 849.700],
  ["TopMetal1", 743.000, 849.700],
  ["TopMetal1", 818.600, 849.700],
  ["TopMetal1", 894.200, 849.700],
  ["TopMetal1", 969.800, 849.700],
  ["TopMetal1", 1045.400, 849.700],
  ["TopMetal1", 1121.000, 849.700],
  ["TopMetal1", 1196.600, 849.700],
  ["TopMetal1", 1272.200, 849.700],
  ["TopMetal1", 1347.800, 849.700],
  ["TopMetal1", 1423.400, 849.700],
  ["TopMetal1", 1499.000, 849.700],
  ["TopMetal1", 1574.600, 849.700],
  ["TopMetal1", 62.600, 899.700],
  ["TopMetal1", 138.200, 899.700],
  ["TopMetal1", 213.800, 899.700],
  ["TopMetal1", 289.400, 899.700],
  ["TopMetal1", 365.000, 899.700],
  ["TopMetal1", 440.600, 899.700],
  ["TopMetal1", 516.200, 899.700],
  ["TopMetal1", 591.800, 899.700],
  ["TopMetal1", 667.400, 899.700],
  ["TopMetal1", 743.000, 899.700],
  ["TopMetal1", 818.600, 899.700],
  ["TopMetal1", 894.200, 899.700],
  ["TopMetal1", 969.800, 899.700],
  ["TopMetal1", 1045.400, 899.700],
  ["TopMetal1", 1121.000, 899.700],
  ["TopMetal1", 1196.600, 899.700],
  ["TopMetal1", 1272.200, 899.700],
  ["TopMetal1", 1347.800, 899.700],
  ["TopMetal1", 1423.400, 899.700],
  ["TopMetal1", 1499.000, 899.700],
  ["TopMetal1", 1574.600, 899.700],
  ["TopMetal1", 62.600, 949.700],
  ["TopMetal1", 138.200, 949.700],
  ["TopMetal1", 213.800, 949.700],
  ["TopMetal1", 289.400, 949.700],
  ["TopMetal1", 365.000, 949.700],
  ["TopMetal1", 440.600, 949.700],
  ["TopMetal1", 516.200, 949.700],
  ["TopMetal1", 591.800, 949.700],
  ["TopMetal1", 667.400, 949.700],
  ["TopMetal1", 743.000, 949.700],
  ["TopMetal1", 818.600, 949.700],
  ["TopMetal1", 894.200, 949.700],
  ["TopMetal1", 969.800, 949.700],
  ["TopMetal1", 1045.400, 949.700],
  ["TopMetal1", 1121.000, 949.700],
  ["TopMetal1", 1196.600, 949.700],
  ["TopMetal1", 1272.200, 949.700],
  ["TopMetal1", 1347.800, 949.700],
  ["TopMetal1", 1423.400, 949.700],
  ["TopMetal1", 1499.000, 949.700],
  ["TopMetal1", 1574.600, 949.700],
  ["TopMetal1", 62.600, 999.700],
  ["TopMetal1", 138.200, 999.700],
  ["TopMetal1", 213.800, 999.700],
  ["TopMetal1", 289.400, 999.700],
  ["TopMetal1", 365.000, 999.700],
  ["TopMetal1", 440.600, 999.700],
  ["TopMetal1", 516.200, 999.700],
  ["TopMetal1", 591.800, 999.700],
  ["TopMetal1", 667.400, 999.700],
  ["TopMetal1", 743.000, 999.700],
  ["TopMetal1", 818.600, 999.700],
  ["TopMetal1", 894.200, 999.700],
  ["TopMetal1", 969.800, 999.700],
  ["TopMetal1", 1045.400, 999.700],
  ["TopMetal1", 1121.000, 999.700],
  ["TopMetal1", 1196.600, 999.700],
  ["TopMetal1", 1272.200, 999.700],
  ["TopMetal1", 1347.800, 999.700],
  ["TopMetal1", 1423.400, 999.700],
  ["TopMetal1", 1499.000, 999.700],
  ["TopMetal1", 1574.600, 999.700],
  ["TopMetal1", 62.600, 1049.700],
  ["TopMetal1", 138.200, 1049.700],
  ["TopMetal1", 213.800, 1049.700],
  ["TopMetal1", 289.400, 1049.700],
  ["TopMetal1", 365.000, 1049.700],
  ["TopMetal1", 440.600, 1049.700],
  ["TopMetal1", 516.200, 1049.700],
  ["TopMetal1", 591.800, 1049.700],
  ["TopMetal1", 667.400, 1049.700],
  ["TopMetal1", 743.000, 1049.700],
  ["TopMetal1", 818.600, 1049.700],
  ["TopMetal1", 894.200, 1049.700],
  ["TopMetal1", 969.800, 1049.700],
  ["TopMetal1", 1045.400, 1049.700],
  ["TopMetal1", 1121.000, 1049.700],
  ["TopMetal1", 1196.600, 1049.700],
  ["TopMetal1", 1272.200, 1049.700],
  ["TopMetal1", 1347.800, 1049.700],
  ["TopMetal1", 1423.400, 1049.700],
  ["TopMetal1", 1499.000, 1049.700],
  ["TopMetal1", 1574.600, 1049.700],
]
