First sign-off of the twelve-bin partition
==========================================

The partition at ``CDM_BINS=3`` was built from the RTL to GDS with ``make voter-route THREADS=8``
in about ten minutes and judged with ``make voter-signoff`` (the whole sign-off, four jobs, 998 s),
at commit 4d6f982. Its first whole run passes.

.. image:: cdm_voter_3bin_routed.png
   :width: 640
   :alt: cdm_voter at three bins after detailed routing

Bins 0 and 1 stand in the south corners and bin 2 in the northwest corner, with the 256 x 48
offset table between them; the pins run along the north edge east of bin 2. The logic fills the
band between the table and the pins and the band south of the table, and the west side between bin
2 and bin 0 carries little more than the accumulators' wires, as at placement.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 149 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  lvs          11 of 11 items passed, 267 s
   PASS  ir           2 of 2 items passed, 884 s
           note: static, with ideal supplies: VDD at the 484 points of power.sources; VSS at the 441 points of power.sources
   PASS  drc          3 of 3 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  faults       2 of 2 items passed, 13 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cdm_voter_3bin: 30 passed; not applicable: frozen, rebuilt, levels, goals

The record check compares the run's figures with the partition's rows of ``runs/signoff.csv``,
written by an earlier run of the same flow and configuration; every figure is equal. The IR feed
points of ``[power]`` come from the top's final database (``make voter-ir-sources``), and the
routed top of this pass gives the same 484 VDD and 441 VSS points. ``frozen`` and ``rebuilt`` are
not applicable, since the derivative has no released layout yet, and ``goals`` has no bound, since
its die-area goals join the limits only at its RTL freeze.

The detailed router ended with 0 violations and 0 antenna violations, and the final stage found
no wiring fault. The two scan chains hold 2,565 flops each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 partition (run 08)
     - Twelve-bin partition
   * - cells at synthesis, without buffers and ties
     - 8,810
     - 12,336, 11,904
   * - registers
     - 3,622
     - 5,130
   * - SRAMs
     - 3
     - 4
   * - die
     - 1,241,730 um2
     - 1,635.36 x 1,099.98 um, 1,798,863 um2
   * - cell area, utilization
     -
     - 444,013 um2 and 522,800 um2 of macros, 54.8%
   * - setup and hold slack, worst over modes and corners
     - +1.224 ns, +0.056 ns
     - +1.535 ns (func, slow), +0.077 ns (shift, fast)
   * - clock latency and skew
     -
     - 1.457 ns, 0.119 ns
   * - power under the virus, typical corner
     - 19.08 mW
     - 24.85 mW, of which 17.50 mW in the SRAMs
   * - static IR drop, worst rail, fed where the top's straps cross the pins
     - 0.033%
     - 0.038% (0.459 mV)
   * - votes per cycle in the bench's virus
     - 2
     - 3
   * - wire length
     -
     - 1,079,637 um on Metal2 to Metal5
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 98.7%, 98.1%
     - 98.7%, 98.1%

The mutant run's survivors are 2 (the sweep's ``bist_finished`` test stuck at 1), 6
(``pixel_x`` never reset), 9 (bin 0's BIST port B write enable stuck at 1) and, among the control
mutants, 98 (bin 2's port A enable stuck at 1); the BIST fault bench covers the write-enable
kind, as in the base partition.
