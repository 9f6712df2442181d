Top on the partition's corrected views
======================================

Run 06 left the flat pixel-clock skew at 1.376 ns against 0.7 ns. The partition's SRAMs were the
early end (run ``cdm_voter_07_sram_clock_lead``), and the partitions' registers the late end, about
0.35 ns behind the top's own. The partition's timing views had been written without its wires, so
their clock tree path read 1.05 ns where the registers arrive at 1.43 ns, and the top's tree balanced
each partition clock pin against too short an insertion.

The top was rebuilt on the new views four times. Each step was judged on the flow's own extraction
with the project's flat timing script, then with sign-off's timing checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Flat skew
     - Final setup, hold (flow)
     - What sign-off found
   * - new partition and views, tree skew bound 0.3 ns, slow and fast corners
     - 0.609 ns
     - +0.774 ns, +0.057 ns
     - hold -0.029 ns at the typical corner, ``u_voter2/bist_fail[1]`` into ``u_partition_receive``
   * - typical corner repaired too
     - 0.721 ns
     - +0.312 ns, +0.028 ns
     - not run; the top's registers spread to 3.12 ns
   * - tree skew bound 0.2 ns
     - 0.579 ns
     - +0.431 ns, +0.032 ns
     - capacitance over in shift mode at the input buffers of ``scan_in[8]`` (676 fF of 600) and ``scan_in[7]`` (312 of 300)
   * - capacitance margin of 20% at the global-route repair
     - 0.585 ns (sign-off's parasitics)
     - +0.435 ns, +0.032 ns
     - SIGNOFF OPEN, mutants and levels only

The flow had repaired the slow and fast corners only, and the view of the partition's outputs put one
path closer to a hold miss at the typical corner. With the third corner loaded, the top's latest
registers arrived at 3.12 ns in place of 3.00 ns, and the tighter skew bound brought them to 2.60 ns. The capacitance misses come from sign-off taking
1.12 times the extracted capacitance at the slow corner, on two long scan inputs that the flow saw
just under their limits.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 443 s
   PASS  slack        42 of 42 items passed, 450 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  gatesim      24 of 24 items passed, 1511 s
   OPEN  mutants      1 of 2 items passed, 2296 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN cdm_top (not signed off): 28 passed; open: mutants, levels

The project's own checks on the same databases (``make check-scan check-flat-timing check-ir-sum``):

.. code-block:: text

   pass: setup func slow_1p08V_125C: worst slack 0.194 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.014 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 2.724 ns at u_memories.tri_hi_capture[9]$_DFF_P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   pass: clk_pix skew 0.585 ns from u_voter2/g_bin[0].u_accumulate.u_memory.u_macro/A_CLK to u_memories.tri_hi_capture[9]$_DFF_P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   pass: u_voter3 VSS: 8.39 mV at its pins (2649.2000, 748.4510) + 0.40 mV inside at FILLER_236_718 (354.2050, 899.8520) = 8.79 mV at the measured power, 10.99 mV at 1.25 times it (limit 24 mV)
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup slack, worst of modes and corners
     - +0.498 ns
     - +0.119 ns
   * - hold slack, worst of modes and corners
     - +0.041 ns
     - +0.014 ns
   * - flat setup, hold
     - +0.273 ns, +0.041 ns
     - +0.194 ns, +0.014 ns
   * - flat insertion, skew
     - 2.89 ns, 1.376 ns
     - 2.72 ns, 0.585 ns
   * - IR drop of the top, summed worst at 1.25 times power
     - 0.698%, 10.93 mV
     - 0.700%, 10.99 mV
   * - power, with four partitions
     - 112.3 mW
     - 112.7 mW
   * - cells placed, utilization
     - 71.8%
     - 34,142, 71.7%
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The worst setup path runs from ``u_frame_control.ctl_height_m1[8]`` into ``u_voter1`` (+0.119 ns),
and the worst hold path ends at a data input of the detection list SRAM (+0.014 ns at the fast
corner). The top's own drop stays at the limit of its share, 0.7%, as in run 06.
