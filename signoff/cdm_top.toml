include = "signoff/cdm_top.limits.toml"
design = "designs/cdm_top.json"

# The base product at two bins. Its layouts and whole sign-off are built at its release commits,
# and only its design and bench run from these sources.

# the top's decks and flat timing take several times the partition's
patience = 3

# Over 10,000 cells the release also leaves out the kit's extra rules, which run on one core.
[decks]
extra_rules = false

[files]
synth = "build/cdm_top/synth/synth.v"
def = "build/cdm_top/final.def"
gds = "build/cdm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_top.shift.sdc"]

# scan outputs carry nothing in the functional mode, but keep a nominal budget there so that every
# output stays constrained
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# memories of the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# memories inside the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the hardened partition, four instances
[[macro]]
name = "cdm_voter"
lef = "build/cdm_top/views/cdm_voter.lef"
gds = "build/cdm_voter/final.gds"
lib = { slow = "build/cdm_top/views/cdm_voter_slow.lib", typical = "build/cdm_top/views/cdm_voter_typ.lib", fast = "build/cdm_top/views/cdm_voter_fast.lib" }

# apb crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "request of the four-phase handshake into clk_pix"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack", "u_registers.pixel_alive"]
reason = "acknowledge, and the pixel domain leaving reset, back into clk_apb"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_address", "u_apb_slave.hold_write", "u_apb_slave.hold_wdata"]
reason = "loaded on the clk_apb edge that raises the request, only while the handshake is idle, and held until the acknowledge is seen, while the request passes two synchronizer flops before clk_pix reads them and the SDC bounds these paths to one pixel period"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata", "u_registers.response_error"]
reason = "loaded on the clk_pix edge that takes the request, which also raises the acknowledge of a register access, response_rdata again on the edge that completes a memory or table access and raises its acknowledge, and held until the request falls, while the acknowledge passes two synchronizer flops before clk_apb reads them and the SDC bounds these paths to one pixel period"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in its own clock"

# The shift mode holds both resets released, so no reset crosses there and it needs no entry.

# the APB address is a byte address whose two low bits the slave ignores, as the interface specifies
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and memory windows are word-addressed, so bits 1:0 of the byte address are not read"

# scan of the top's own flops
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_out[8]", "scan_out[9]", "scan_out[10]"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and chains 8 to 10 are stitched through them after global placement"

# faults for the project's own checks
# The top's own run empties build/signoff/cdm_top, so these read the flows' results or small cases and
# damage them in the copy before the check runs.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/cases/scan/tie_scan_enable.py build/cdm_top/final.v"
command = "make check-top-scan THREADS=1"
says = "SCAN FAIL"
needs = ["build/cdm_top/final.v", "build/cdm_voter/final.v"]

[[fault]]
name = "chain_across_clocks"
build = "python3 tests/cases/scan/cross_clock_domains.py build/cdm_top/final.v"
command = "make check-top-scan THREADS=1"
says = "in more than one clock domain"
needs = ["build/cdm_top/final.v", "build/cdm_voter/final.v"]

[[fault]]
name = "chain_ends_on_synchronizer"
build = "python3 tests/cases/scan/end_on_synchronizer.py build/cdm_top/final.v"
command = "make check-top-scan THREADS=1"
says = "ends on the first stage of a synchronizer"
needs = ["build/cdm_top/final.v", "build/cdm_voter/final.v"]

[[fault]]
name = "partition_pin_slowed"
build = "python3 tests/cases/flat_timing/load_partition_pin.py build/cdm_voter/final.spef"
command = """make check-flat-timing THREADS=1 FLAT_NETLISTS="build/cdm_top/final.v build/cdm_voter/final.v" \
  FLAT_TOP_SPEF_slow=build/cdm_top/final.spef FLAT_TOP_SPEF_fast=build/cdm_top/final.spef \
  FLAT_VOTER_SPEF_slow=build/cdm_voter/final.spef FLAT_VOTER_SPEF_fast=build/cdm_voter/final.spef"""
says = "FAIL: setup func slow_1p08V_125C"
needs = ["build/cdm_top/final.v", "build/cdm_voter/final.v", "build/cdm_top/final.spef", "build/cdm_voter/final.spef"]

[[fault]]
name = "drop_over_limit"
build = "python3 tests/cases/ir_sum/raise_drop.py tests/cases/ir_sum/top/ir/VSS.voltage.csv u_voter2 0.020"
command = "make check-ir-sum IR_TOP_RUN=tests/cases/ir_sum/top IR_VOTER_RUN=tests/cases/ir_sum/partition"
says = "FAIL: u_voter2 VSS"

[[fault]]
patch = "tests/cases/xcheck/fill_without_reset.patch"
command = "make top-xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/cases/bist/compare_never_fires.patch"
command = "make bist-faults"
says = "BIST FAULTS FAIL"
