Clock gate copies for the matcher
=================================

The matcher's 2,590 registers sit behind one clock gate. The tree builder reached the gate at about 1.5 ns and
needed 1.8 to 3.6 ns below it, because the gate stood where its enable logic is, in the south margin, while
its registers spread over the west strip and the north margin. The rest of the tree was delayed to meet the
gated branch, and the pixel clock's registers spread from 2.8 to 5.6 ns.

.. code-block:: text

   [WARNING CTS-0927] clk_pix reaches a clock gate or divider 3159.7 ps before its last register.
   [INFO CTS-0901]  Latency 1726.3 - 4541.2 ps, skew 2814.9 ps, largest slew at a register 314.0 ps

The tree builder's own gate copying (``-clone_clock_gates``) changed nothing. Moving the gate to the middle
of its registers put it on a partition, and legalizing took it back to the south margin. The flow now copies
the gate once for each tile of 500 um that holds its registers, next to them, every copy with the same clock,
enable and test enable. The BIST controller's gate is treated the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - One gate
     - Gate copies
   * - copies
     - 0
     - 13, then 8 on the final floorplan
   * - registers of ``clk_pix``, slow corner
     - 2.78 to 5.56 ns
     - 2.46 to 2.60 ns
   * - partition clock pins
     - 1.53 to 2.03 ns
     - 1.37 to 1.43 ns
   * - port registers, farthest from the mean
     - 2.20 ns
     - 0.08 ns
   * - WNS after repair
     - -0.698 ns
     - +0.198 ns

The partitions' pins are reached about 1.1 ns before the top's registers. That is the insertion delay that
the partition's timing view gives for its own tree (1.14 to 1.29 ns at the slow corner), which the tree
builder takes into account, so the partitions' registers and the top's arrive within about 0.2 ns of each
other. The figures rest on estimated wires; flat timing on the routed levels was not run.
