Top sign-off on the reset fix, with flat timing and the IR sum
==============================================================

The top was rebuilt from synthesis to GDS on the partition whose clock gates stay open in reset,
with the partition's new views and GDS, and signed off with ``--record``. The netlist runs from
random starts, which had failed 20 of 24 times, now pass, with BIST on every SRAM of the final
netlist. The five channel wires that broke the slew limit in run 05 came out within it on this
build, so the electrical check failed only on its stale pending row, which is removed. The levels
check fails because the partition's own run fails on its mutant score.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1798 s
   PASS  ir           2 of 2 items passed, 1750 s
   FAIL  electrical   19 of 20 items passed, 857 s
           fail pending/slew/*: nothing fails under the pending row cdm_top:electrical:slew/*: remove the row
   OPEN  mutants      1 of 2 items passed, 2506 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cdm_voter: build/signoff/cdm_voter/report.json says FAIL
   SIGNOFF FAIL cdm_top (not signed off): 27 passed; failed: electrical, levels; open: mutants

The project's own checks ran on the same databases. Flat timing (``make check-flat-timing``) meets
setup and hold across the levels and the insertion target, and misses skew, because the partition
clocks its SRAMs about 0.8 ns ahead of its registers to help their hold and read paths:

.. code-block:: text

   pass: setup func slow_1p08V_125C: worst slack 0.273 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.041 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 2.890 ns at u_voter1/u_bist.data[17]$_DFF_PP0_/CLK (limit 5.1 ns)
   FAIL: clk_pix skew 1.376 ns from u_voter2/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK
         to u_voter1/u_bist.data[17]$_DFF_PP0_/CLK, func slow_1p08V_125C (limit 0.7 ns)

The IR sum (``make check-ir-sum``) adds each partition's own drop to the top's at its pins. The worst
is u_voter3 on VSS, 8.75 mV at the measured power and 10.93 mV at 1.25 times it, against 24 mV. The
partition's own drop still comes from a run fed over all its TopMetal1 pins. The scan shift check
passes on the routed netlists of both levels, all 11 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup slack, top (partition by its views)
     - +0.668 ns
     - +0.498 ns
   * - hold slack, top
     - +0.042 ns
     - +0.041 ns
   * - clock latency, skew, port skew, top registers (slow)
     - 2.24 ns, 164 ps, 103 ps
     - 2.27 ns, 319 ps, 152 ps
   * - IR drop, top grid
     - 0.68%
     - 0.698%
   * - netlist runs passing
     - 4 of 24
     - 24 of 24
   * - slew misses
     - 5 pins
     - none
