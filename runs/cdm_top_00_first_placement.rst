First placement of the top
==========================

The top's own logic synthesized to 26,968 cells, 5,645 of them registers, nearly twice the plan's
14,000; the merger's row of kept hits and the matcher's neighbor search account for most of it. The
outline was derived from the partition's placed size: four partitions of 1,403 x 945 um in a 2x2
group with 30 um channels, margins of 220 um and a west strip, at 1.4:1, giving a die of
3,328 x 2,378 um.

After detailed placement, with ideal clocks, setup slack was +0.051 ns. The worst paths run from the
triangle index's read data to the matcher's probe registers, which the placer had pulled about
0.7 mm toward the match pins in the northeast:

.. code-block:: text

   u_memories.u_tri_lo ... A_DOUT (6.8 ns access) -> two buffers -> u_matcher.u_probe.slot_low[*]

Those paths led to the read registers held at the memory pins in run 01. The placement also spread
top logic along both margins, which run 03 revisited when the first global route overflowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis
     - 26,968
   * - core utilization with macros
     - 80%
   * - setup slack, slow corner, ideal clocks
     - +0.051 ns
