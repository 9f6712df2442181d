SRAM clocks ahead of the register tree
======================================

The placed partition missed hold at 408 SRAM input pins, since the SRAMs ask 0.97 ns of hold at the slow
corner and most of their inputs come straight from a flop. Their read path was also the worst setup path
with ideal clocks (+1.20 ns, 6.91 ns from ``A_CLK`` to ``A_DOUT``). Both gain when the SRAMs are clocked
earlier than the flops, and their input setup paths have room for it (5.3 ns or more at the accumulators,
3.1 ns at the offset table).

Three trees were built on the same placement, before the pin change of run 01, and timed on estimated wires
with both corners loaded. In the first the SRAM clock pins were ordinary sinks, so the tree balanced them with
the registers. In the second they were disconnected before the tree and hung afterwards on the net behind the
tree's first buffer. That buffer is a ``sg13g2_buf_4``, and the three long branches to the SRAMs slowed the
whole ungated part of the tree. In the third, which the flow keeps, they hang on a branch of their own: a
``sg13g2_buf_16`` beside the clock pin, and a ``sg13g2_buf_8`` beside the clock pins of each SRAM.

.. code-block:: text

   balanced    (clk_pix ^) r 1.161:1.283   u_address.u_table.g_64x64.u_macro/A_CLK
   trunk tap   registers 3627 p10 1.244 median 1.256 p90 1.820 max 1.848   (slow corner)
   own branch  registers 3627 p10 1.279 median 1.290 p90 1.303 max 1.323   (slow corner)
               (clk_pix ^) r 0.507:0.560   u_address.u_table.g_64x64.u_macro/A_CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Balanced
     - Trunk tap
     - Own branch
   * - SRAM clock arrival, slow corner
     - 1.16 to 1.28 ns
     - 0.86 to 0.99 ns
     - 0.50 to 0.62 ns
   * - register latency, slow corner
     - 1.23 to 1.37 ns
     - 1.24 to 1.85 ns
     - 1.28 to 1.32 ns
   * - worst hold before repair
     - -0.71 ns
     - -0.25 ns
     - -0.05 ns
   * - worst setup after repair
     - +0.70 ns
     - +0.30 ns
     - +1.42 ns
   * - hold buffers at a 0.1 ns margin
     - not repaired
     - 221
     - 90

The run kept the own branch. On the final floorplan the tree reports a latency of 1.48 to 1.55 ns with
62 ps of skew, and hold repair added 108 buffers. The setup paths that bound the second tree ended at scan
enables, which sign-off holds at 0 in the functional mode.
