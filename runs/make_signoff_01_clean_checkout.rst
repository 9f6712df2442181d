Whole rebuild from a clean checkout
===================================

``make signoff THREADS=8`` ran on a fresh clone of commit 42b56e3, with an empty build folder and an
empty HOME. It built both levels from the RTL to GDS, ran the whole sign-off on the partition and then
on the top without ``--record``, and then the project's scan, flat timing and IR sum checks. The make
call ended with status 0 after about 70 minutes.

Both sign-off runs matched the committed figures of runs ``cdm_voter_07_sram_clock_lead`` and
``cdm_top_07_views_with_wires``, so their record checks pass, and the flat timing, scan and IR sum
results are the same to the last digit:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN cdm_voter (not signed off): 28 passed; open: mutants
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN cdm_top (not signed off): 29 passed; open: mutants, levels
   pass: clk_pix skew 0.585 ns from u_voter2/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_memories.tri_hi_capture[9]$_DFF_P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 8.39 mV at its pins (2649.2000, 748.4510) + 0.40 mV inside at FILLER_236_718 (354.2050, 899.8520) = 8.79 mV at the measured power, 10.99 mV at 1.25 times it (limit 24 mV)
   SCAN PASS

The clone sat beside the locked limits, so the lock check ran as well. ``make handoff`` was not part
of this run.
