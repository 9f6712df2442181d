Second sign-off of the twelve-bin top, the derivative's first full pass
======================================================================

The layout of commit 3deb0fe adds the two stages that run ``cdm_top_3bin_01_first_signoff`` called
for. The routed repair works in rounds that route the changed nets again and are undone if they
lose, first in the functional and then in the shift mode, with a setup margin of 0.5 ns for the
sign-off's factor of 1.12 on capacitance at the slow corner; it then repairs load and slew on the
extracted parasitics scaled by that factor. The antenna stage asks OpenROAD's checker for partition
pins that fail and buffers each one outside the partition.

On the way, two other repairs were tried and left. Margins on the nominal wires with the stock
repair reworked 400 to 700 nets: its cures of nets that neighbours could throw put 44 buffers on the
reset nets, whose new routes missed recovery by up to 0.99 ns, and a repair on the scaled wires lost
more than it won. Limits tightened by 1/1.12 for the rounds counted 600 pins, most of them within
their own cells' limits, and left the two slews. The cures are now off, and the scaled repair of load
and slew comes after the rounds.

.. list-table::
   :header-rows: 1

   * - Step of the routed repair and antenna stages
     - Setup slack
     - Hold slack
     - Pins over a limit
   * - before repair, nominal wires
     - -0.533 ns
     - +0.055 ns
     - 2
   * - first round, functional mode, nominal wires (kept)
     - +0.625 ns
     - +0.055 ns
     - 0
   * - shift mode, nominal wires
     - +0.750 ns
     - +0.055 ns
     - 0
   * - after the load and slew repair, wires scaled as at sign-off (2 cells resized, 6 nets routed again)
     - +0.195 ns
     - +0.054 ns
     - 0

The antenna stage then buffered one partition pin (``u_voter2/pix_y[8]``) and ended with 0 router
and 0 antenna violations.

The whole sign-off (``make top-signoff TOP_SIGNOFF_FLAGS=--record``, 1,940 s, commit 3deb0fe) then
passed every check but two:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 388 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  lvs          12 of 12 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   OPEN  mutants      1 of 2 items passed, 1940 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       6 of 7 items passed, 284 s
           error partition_pin_slowed: the command fails without the fault: make[1]: *** [flow/checks.mk:73: check-flat-timing] Error 1
   SIGNOFF FAIL cdm_top_3bin (not signed off): 29 passed; failed: faults; open: mutants; not applicable: frozen, rebuilt, record

The fault item runs the project's flat timing check without its planted fault first, and that check
fails on the flat skew (below). The miss now stands in ``signoff/pending`` as
``cdm_top_3bin:faults:partition_pin_slowed``, and the same layout was judged once more with that row:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 321 s
   OPEN  mutants      1 of 2 items passed, 1735 s
   OPEN  faults       6 of 7 items passed, 274 s
   SIGNOFF OPEN cdm_top_3bin (not signed off): 29 passed; open: mutants, faults; not applicable: frozen, rebuilt, record

Both runs wrote the same 21 figures to ``runs/signoff.csv`` (setup +0.012529 ns and hold +0.052179 ns
at the top by the partition's views, 140.009 mW), and every check gave the same result.

Own checks on the final databases (``make check-scan check-bist-faults check-flat-timing
check-ir-sum`` at commit 3deb0fe, the flat timing on the sign-off run's netlists and parasitics):

.. code-block:: text

   chain 8: 2962 flops, 66 bits compared after 2962 shifts
   chain 9: 2963 flops, 65 bits compared after 2963 shifts
   chain 10: 140 flops, 2888 bits compared after 140 shifts
   SCAN PASS                      (top: 11 chains; partition: 2 chains of 2,565 flops)
   21 cases, 0 missed, 0 bus errors
   BIST FAULTS PASS               (20 of 20 SRAMs named on the final netlists, fault-free run passes)
   pass: setup func slow_1p08V_125C: worst slack 0.012 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.052 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 0.232 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 3.539 ns at u_bist.bist_status[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   FAIL: clk_pix skew 1.097 ns from u_voter1/g_bin[1].u_accumulate.u_memory.u_macro/A_CLK to u_bist.bist_status[25]$_DFFE_PP0P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VDD: 2.97 mV at its pins (3003.0800, 840.9280) + 0.46 mV inside at FILLER_219_849 (416.6700, 835.5470) = 3.43 mV at the measured power, 4.29 mV at 1.25 times it (limit 24 mV)
   IR SUM PASS

The flat check now writes every clock pin's late arrival beside its skew report. By group, at the slow
corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest
     - Median
     - Latest
   * - top registers
     - 5,925
     - 2.602 ns
     - 2.710 ns
     - 3.539 ns (3.212 ns at the 95th percentile)
   * - top SRAMs
     - 4
     - 2.644 ns
     - 2.653 ns
     - 2.665 ns
   * - ``u_voter0`` SRAMs, registers
     - 7, 5,130
     - 2.469 ns, 2.980 ns
     - 2.519 ns, 3.035 ns
     - 2.521 ns, 3.105 ns
   * - ``u_voter1`` SRAMs, registers
     - 7, 5,130
     - 2.442 ns, 2.954 ns
     - 2.493 ns, 3.009 ns
     - 2.494 ns, 3.079 ns
   * - ``u_voter2`` SRAMs, registers
     - 7, 5,130
     - 2.717 ns, 3.227 ns
     - 2.768 ns, 3.282 ns
     - 2.769 ns, 3.352 ns
   * - ``u_voter3`` SRAMs, registers
     - 7, 5,130
     - 2.555 ns, 3.066 ns
     - 2.605 ns, 3.121 ns
     - 2.606 ns, 3.191 ns

Each partition spans 0.637 ns by itself, from its SRAM clock pins to its last register, where the
base partition's whole flat spread was 0.556 ns; the partitions' pins are reached up to 0.27 ns
apart (``u_voter2`` last); and eleven of the top's BIST status registers come 0.18 ns after all
else. The 0.604 ns at the clock tree stage rested on estimated wires. The skew therefore needs the
partition's SRAM lead shortened before the top's tree can be balanced inside the remaining margin.

.. image:: cdm_top_3bin_routed.png
   :width: 640
   :alt: cdm_top at three bins after detailed routing

The derivative against release 1.1
----------------------------------

Release 1.1's figures are those of the README's table for the base product (runs
``cdm_voter_08_stopped_clock_resets``, ``cdm_top_09_partition_clock_latency`` and
``make_signoff_04_release_1_1``); the derivative's are from runs ``cdm_voter_3bin_01_first_signoff``
and this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Twelve-bin derivative
   * - bins, votes per active pixel cycle
     - 8, 8
     - 12, 12
   * - SRAMs
     - 16 (12 in the partitions, 4 at the top)
     - 20 (16 in the partitions, 4 at the top)
   * - cells at synthesis, partition
     - 8,810
     - 12,336
   * - cells at synthesis, top's own logic
     - 25,879
     - 27,945
   * - die, partition
     - 1,241,730 um2
     - 1,635.36 x 1,099.98 um, 1,798,863 um2
   * - die, top
     - 8,321,918 um2
     - 3,931.68 x 2,808.54 um, 11,042,281 um2
   * - cell area, partition and top
     - 316,651 um2, 645,159 um2 (ECO)
     - 444,013 um2, 679,941 um2
   * - setup and hold, partition
     - +1.224 ns, +0.056 ns
     - +1.535 ns, +0.077 ns
   * - setup and hold, top by the partition's views
     - +0.459 ns, +0.055 ns (1.0.1)
     - +0.013 ns, +0.052 ns
   * - setup and hold, flat
     - +0.083 ns, +0.055 ns
     - +0.012 ns, +0.052 ns
   * - pixel-clock insertion and skew, flat
     - 2.79 ns, 0.563 ns
     - 3.54 ns, 1.097 ns (miss)
   * - static IR drop, top grid and partition
     - 0.502%, 0.033%
     - 0.268%, 0.038%
   * - IR sum at 1.25 times the power
     - 8.05 mV
     - 4.29 mV
   * - power under the virus, partition and top
     - 19.08 mW, 113.6 mW
     - 24.85 mW, 140.0 mW
   * - whole sign-off, partition and top
     - PASS, OPEN (mutant tool row)
     - PASS, see above

The top's grid drops less than release 1.1's; its TopMetal1 straps are 12 um wide in the margins and
the west strip, and this run feeds the grid at its five pin shapes a rail on TopMetal2.
