Twelve-bin top: the handover mends on a new layout of both levels
==================================================================

Four faults of the RTL were seen at the top's ports and became cases of the top bench, each of
which fails on the RTL before the mends at one, two and three bins:

- ``pass_lock_step``: a partition whose last vote was applied started its pass up to four cycles
  after one whose vote was dropped, and the top took every partition's beats on partition 0's
  valid, so a row of detections moved by two to eight columns (mended in 2b166d9,
  ``cdm_voter_3bin_03_pixel_drain``).
- ``bist_list_count``: a BIST start during the merger's writes left ``LIST_COUNT`` at 1.
- ``bist_flush_end``: a BIST start in the cycles before a flush ended gave ``FRAME_DONE`` and
  ``MATCH_DONE`` for a run that matched nothing, and at one start a run that BIST did not abort.
- ``flush_end_ownership``: a ``LIST_COUNT``, list entry or ``MATCH_START`` write decoded in the
  cycle after a flush ended was taken without PSLVERR.

The top's mend (6aa8fd3) makes a BIST start act in the cycle in which it is decoded, and counts an
automatic start still in its register as a running matcher. The layouts below are new runs of
the whole flow from synthesis, not ECOs; both levels were rebuilt, the partition first.

Layouts
-------

Each top layout was built with ``make top-route THREADS=8`` in 10 to 15 minutes and judged by
the sign-off before the next.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - What the sign-off found
     - Fix for the next
   * - fifth
     - 1687ace with the mended RTL
     - electrical fails on four slews: the reset pins of ``tbl_rdata_q[2]`` and ``[8]`` at
       2.89 ns against 2.51 ns, and two buffer inputs at 2.55 and 2.53 ns; the rest passes
       (probe without record)
     - 6774ba8, 55efc09
   * - sixth
     - 55efc09
     - electrical passes; clocks fails on three clock pins of the match queue at 161 ps against
       150 ps at the typical corner (``--only`` without the bench)
     - 1a0e7ec
   * - seventh
     - 1a0e7ec
     - SIGNOFF PASS
     -

The four slews of the fifth layout came from two causes. One tie-high cell held the reset pins of
every flop without a reset, through a chain of twelve buffers that the timing-driven placement had
put on its net, and the flow's timer takes a tie net for a constant and repairs no slew on it. The
placement stage now removes the buffers behind tie cells (304) and gives each pin its own tie cell
beside it (1,295 tie cells at the final stage). The other two lay at the south end of 2.3 mm wires
down the channel between the partitions, on Metal4, behind drivers already at buf_16; the routed
repair now moves such nets to Metal5 and TopMetal1 (one net on the seventh layout).

On the sixth layout the tie cells had filled the match queue's region enough that the legalizer
kept a buf_2 leaf buffer 300 um west of its three flops. The clock trim now reads the clock pins'
slews at the typical corner and doubles the leaf driver of any pin over 0.14 ns (five drivers).

The seventh layout after detailed routing, from the final DEF (``runs/cdm_top_3bin_routed.png``):

.. image:: cdm_top_3bin_routed.png
   :width: 640

Clock
-----

Arrivals at the slow corner on the sign-off's parasitics, after the clock trim of the seventh
layout, with each partition's window from ``cdm_voter_3bin_03_pixel_drain`` (0.0 to 0.225 ns
after its first SRAM clock pin, 1.175 ns after its clock pin):

.. code-block:: text

   round 0: clock span 0.576 ns, partition pins 0.139 ns apart, 4 branches to delay
   round 1: clock span 0.494 ns, partition pins 0.045 ns apart, 1 branches to delay
   partition clock pin u_voter3/clk_pix       1.912 ns, window 3.087 to 3.312 ns
   partition clock pin u_voter2/clk_pix       1.919 ns, window 3.094 to 3.319 ns
   partition clock pin u_voter1/clk_pix       1.875 ns, window 3.050 to 3.275 ns
   partition clock pin u_voter0/clk_pix       1.901 ns, window 3.076 to 3.301 ns
   clock groups: partitions 3.050 to 3.319 ns, top registers 2.825 to 3.149 ns, top SRAMs 2.899 to 2.943 ns; span 0.494 ns

.. list-table::
   :header-rows: 1

   * - Budget (architecture, Clock across the levels)
     - Limit
     - Third layout
     - Seventh layout
   * - partition span, first SRAM to last register
     - 0.30 ns
     - 0.229 ns
     - 0.225 ns
   * - partition clock pins apart
     - 0.05 ns
     - 0.109 ns
     - 0.044 ns
   * - top registers and SRAMs before the partitions' window
     - 0.1 ns
     - 0.220 ns past it
     - 0.225 ns (registers) and 0.151 ns (SRAMs) before it
   * - flat skew, registers and SRAM clock pins
     - 0.7 ns, aim 0.6 ns
     - 0.563 ns
     - 0.406 ns

The flat skew is well inside its limit and aim, but the top's earliest registers, in the match
path, come 0.225 ns ahead of the partitions' window, against the sub-budget of 0.1 ns.

On the fifth layout the trim's last round added two buf_1 cells that gave 1.10 to 2.23 times their
planned delay and widened the trim's own reading of the span from 0.527 to 0.657 ns; the flat check
still read 0.556 ns there. The trim keeps every round it has built, so a round that widens the span
stands.

Sign-off
--------

``signoff run signoff/cdm_top_3bin.toml -j 8 --record`` on the seventh layout, after the
partition's own run, 1,619 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 135 s
   PASS  bench        16 of 16 items passed, 137 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  lvs          12 of 12 items passed, 826 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  drc          3 of 3 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 1378 s
           note: survivor 6 (all): rtl/top_partition_receive.sv:37: u_partition_receive.ret_pair_q is never reset
           note: survivor 7 (all): rtl/matcher_check.sv:138: u_matcher.u_check.entry_valid is never reset
           note: survivor 9 (all): rtl/cdm_merger.sv:53: '!b.valid || distance > 1 || distance < -1' stuck at 0, in the logic of u_merger.below_left
           note: survivor 23 (all): rtl/cdm_reset_sync.sv:11: u_voter3.u_reset.stage2 is never reset
           note: nothing fails under the pending row cdm_top_3bin:mutants in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       7 of 7 items passed, 239 s
   SIGNOFF PASS cdm_top_3bin: 31 passed; not applicable: frozen, rebuilt, record

The mended RTL changed the mutant draw: mutant 15 is now ``bist_request`` stuck at 1, which the
bench catches (the run hangs), where the abort register without its reset stood before. The bench
catches 26 of 30 and 17 of 20 control mutants, so the mutant check passes and its pending row is
removed. Survivors 6, 7 and 9 are proved equal from reset by ``make mutant-proofs``.

The project's own checks on the final databases, ``make checks THREADS=8`` (233 s) and ``make
top-xcheck``:

.. code-block:: text

   chain 0: 2567 flops, 461 bits compared after 2567 shifts      (chains 1 to 7 alike)
   chain 8: 2962 flops, 66 bits compared after 2962 shifts
   chain 9: 2963 flops, 65 bits compared after 2963 shifts
   chain 10: 140 flops, 2888 bits compared after 140 shifts
   SCAN PASS
   pass: setup func slow_1p08V_125C: worst slack 0.092 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.058 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 0.912 ns, total negative 0.000 ns
   pass: hold shift fast_1p32V_m40C: worst slack 0.058 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 3.229 ns at u_voter2/g_bin[1].u_retire.window_upper[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   pass: clk_pix skew 0.406 ns from u_match_path.entries[2][15]$_DFFE_PP_/CLK to u_voter2/g_bin[1].u_retire.window_upper[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VDD: 2.97 mV at its pins (3003.0800, 840.9280) + 0.43 mV inside at clkbuf_leaf_96_clk_pix (519.3170, 253.7120) = 3.40 mV at the measured power, 4.25 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS
   21 cases, 0 missed, 0 bus errors
   BIST FAULTS PASS
   14901 pixel-clock checks, 6479 apb-clock checks, 18 transfers, 0 unknowns
   XCHECK PASS

Each partition chain grew by two flops, the new shift register's share.

The constraints' exceptions now cover 1,564 endpoints, against 980 on the third layout. The BIST
command acts in its decode cycle, so the paths from the APB slave's held address and data, timed
by the crossing's ``set_max_delay`` of one ``clk_pix`` period, now reach the frame control's
registers too. They meet it, and the held registers are stable while the request crosses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout (``cdm_top_3bin_03_clock_trim``)
     - Seventh layout
   * - Whole sign-off
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 31 passed
   * - Setup and hold at sign-off, worst over modes and corners
     - +0.129 ns, +0.058 ns
     - +0.092 ns, +0.058 ns
   * - Slews over their limit
     - 7, worst 2.753 ns
     - none
   * - Mutants, top
     - 25 of 30 (open, tool row)
     - 26 of 30, 17 of 20 control
   * - Flat setup and hold
     - +0.129 ns, +0.044 ns
     - +0.092 ns, +0.058 ns
   * - Flat insertion delay and skew
     - 3.51 ns, 0.563 ns
     - 3.23 ns, 0.406 ns
   * - IR drop, top grid, and summed at 1.25 x power
     - 0.276%, 4.28 mV
     - 0.263% (3.15 mV), 4.25 mV (u_voter3, VDD)
   * - Power under the virus, typical corner
     - 139.1 mW
     - 141.3 mW
   * - Cell area, top's own
     - 685,072 um2
     - 705,265 um2
   * - Scan chains
     - 8 of 2,565, 2,962, 2,963, 140
     - 8 of 2,567, 2,962, 2,963, 140

Weaknesses and what was not done
--------------------------------

- Setup is +0.092 ns at sign-off against the aim of 0.1 ns. The worst path is the recovery check of
  the pixel reset from its synchronizer in the southwest corner to ``u_matcher.u_probe.fifo`` in
  the north margin, 2.5 mm away, through 30 buffers of the reset tree and the repairs. The routed
  repair's rounds judge by their own extraction, which read this layout 0.52 ns better than the
  sign-off's parasitics, and the upsizing of slew drivers after the rounds took the last 0.057 ns.
- The top's registers miss the clock sub-budget against the partitions' window (table above).
- Survivor 23, the second stage of a partition's reset synchronizer without its reset, stays
  argued beyond the bounded proof of ``make mutant-reset-proof``, which was run again on the mended
  partition (three proofs side by side, one thread each):

  .. code-block:: text

     cdm_top_3bin_reset_stage2_unreset          partition bounded equal   7389 s  expected
     cdm_top_3bin_reset_stage2_first_edge       partition not equal          6 s  expected
     cdm_top_3bin_sweep_address_high            partition not equal       2838 s  expected

  The bound is the 534 cycles from the reset's assertion to two cycles past the clear sweep, as
  in ``mutant_proofs_02``.
- The bench's runs take 43 s in all against the command's guideline of 40 s.
- The 1,295 tie cells add about 7,000 um2 of cell area.
