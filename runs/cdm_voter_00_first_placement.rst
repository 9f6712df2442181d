First placement of the partition
================================

The first synthesis of the full partition RTL gave 8,857 cells, 3,622 of them registers, against
the 16,000 that the plan assumed. The floorplan script sized the core from that area with the scan
flops counted, at 52% and 1.5:1, which gave a core of 1,347.8 x 899.6 um, close to the plan's
1,340 x 895 um because the three SRAMs dominate the area.

The accumulators sit on the diagonal, bin 0 mirrored in the southwest corner and bin 1 in the
northeast corner, and the offset table lies between them with its pins toward the address logic.
After detailed placement, with ideal clocks, the worst setup path is the accumulator read into its
capture flop, which has exactly the margin the plan derived:

.. code-block:: text

   6.900  ^ g_bin[1].u_accumulate.u_memory.u_macro/B_DOUT[20] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   8.112    data required time
   1.212    slack (MET)

The merge loop has 5 ns to spare, and the worst flop-to-flop path +3.89 ns. 408 SRAM input pins
missed hold by up to 0.74 ns before any repair, since the macros' hold time is 0.97 ns at the slow
corner; this led to the SRAMs' own clock branch in run 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis
     - 8,857
   * - utilization after detailed placement
     - 53.2%
   * - setup slack, slow corner, ideal clocks
     - +1.200 ns
   * - hold before repair
     - -0.74 ns, 408 pins
