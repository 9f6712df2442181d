Second whole sign-off of the top
================================

The fixes of run 04 were built from the floorplan on, and the top went through a second whole sign-off with
``--record``. By then the top bench built, so the workload gave the activity for power and the drop.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 380 s
   PASS  drc          3 of 3 items passed, 1166 s
   PASS  lvs          12 of 12 items passed, 1708 s
   OPEN  gatesim      4 of 24 items passed, 1537 s
           fail final/test=workload: fails from seed1, seed2: BENCH FAIL, after: ERROR at 570204.8 ns:
           VOTE_COUNT of the workload is 0x35648, expected 0x40000
   FAIL  electrical   13 of 19 items passed, 378 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer13327/A 4.001 ns (at most 2.507),
           _36625_/A2 3.251 ns (at most 2.507)
   OPEN  mutants      1 of 2 items passed, 2298 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   VDD: Worstcase IR drop: 7.13e-03 V, Percentage drop: 0.59 %
   VSS: Worstcase IR drop: 8.14e-03 V, Percentage drop: 0.68 %
   SIGNOFF FAIL cdm_top (not signed off): 22 passed; failed: bench, coverage, power, ir, electrical, goals;
   open: mutants, gatesim; not applicable: frozen, rebuilt, faults, record

Timing, parasitics, crossings, structure, the decks and the levels now pass. The bench, coverage, power, drop
and goals (8 votes a cycle) passed too and failed only on the pending rows written while the bench did not
build; those rows were removed. The mutants check ran for the first time and caught 25 of 30.

Two misses stay. The netlist simulations fail from two of the three random starts, and alike on the
synthesized and the routed netlist, so they do not come from the layout: offset table words and list entries
keep values of the start state. The slew misses are five wires from the north margin to the south margin
through the channel between the partitions, 2.4 to 3.0 mm long. The flow's own extraction gives them 0.87 ns
of slew, against 3.1 to 4.0 ns at sign-off, so its repair at 1 ns does not touch them. Their routes run for
1 mm between the partitions' obstructions, which are drawn over every signal layer. A place for repeaters
where the two channels cross, or routes through the east strip, would shorten them; neither was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup slack, worst of modes and corners
     - +0.388 ns
     - +0.668 ns (functional, slow)
   * - hold slack, worst of modes and corners
     - -0.050 ns (shift, fast)
     - +0.042 ns (fast)
   * - DRC markers
     - 16
     - 0
   * - unannotated nets
     - 22
     - 0
   * - pins over the slew limit, slow corner
     - 2, worst 3.23 ns
     - 5, worst 4.00 ns
   * - static drop at the workload's power
     - not run
     - 0.59% VDD, 0.68% VSS (limit 0.7%)
   * - power, clock latency, skew, port skew
     - not run, 2.24 ns, 0.214 ns, 0.100 ns
     - 112.3 mW, 2.24 ns, 0.164 ns, 0.103 ns
   * - cell area, placed cells
     - 610,384 um2, 33,966
     - 613,380 um2, 34,188

The decks ran without the kit's extra rules and without density. The drop is the top's own, from the tap
pins to the partitions' pins; the sum with the partition's share and flat timing across the levels were not
run.
