Read registers at the memory pins
=================================

With the routed partition's views the placed top met setup with ideal clocks (+0.40 ns), but its worst paths
were the triangle index's read paths, and the matcher stood in the north margin, up to 2.5 mm east of the
memories that it reads, drawn toward the match pins through the record queue. Once the clock tree stood, the
read path from ``TRI_HI`` into its capture register missed by 1.43 ns: 7.09 ns of access time, 1.85 ns of
buffered wire to a capture register far from the pins, and the memory clocked 0.65 ns after that register.

.. code-block:: text

   u_memories.u_tri_hi.g_512x32.u_macro/A_CLK            3.364
   u_memories.u_tri_hi.g_512x32.u_macro/A_DOUT[11]  7.089  10.453
   u_memories.tri_hi_capture[11]$_DFF_P_/D                12.301
   u_memories.tri_hi_capture[11]$_DFF_P_/CLK              11.402
                                                    -1.425 slack (VIOLATED)

Regions were tried in turn on the same netlist, each from global placement on. Holding the whole probe and
check near the triangle index, or the whole matcher in the west strip, made the matcher's own paths cross the
strip: they missed by 2.8 to 5.3 ns at placement. Overlapping regions left the detailed placer without a legal
place for 40 registers (DPL-0036). A band 600 um deep in front of the pins left the capture registers 450 um
from them. The flow keeps bands of 60 um in front of each memory's pins, holding only the registers that take
its read data (the four capture registers, the probe's slot registers, the check's crater entry and the
neighbour search's list entry), and a region at the match pins for the record queue with the logic that feeds
it, since ``match_ready`` is used there unregistered and its path had been drawn 2 mm west (-1.25 ns).

.. list-table::
   :header-rows: 1

   * - Regions
     - Placed WNS
     - After the tree
   * - none
     - +0.398 ns
     - -1.425 ns
   * - whole probe and check near the index
     - -4.013 ns
     - not built
   * - probe and check in the middle band
     - -2.775 ns
     - -0.481 ns
   * - whole matcher in the west strip
     - -5.273 ns
     - not built
   * - read registers in bands 600 um deep, queue
     - -1.253 ns
     - -0.628 ns
   * - read registers in bands 60 um deep, queue with its logic
     - +0.342 ns
     - +0.198 ns

The last row also has the clock gate copies of run 02. All rows use the floorplan with 220 um margins, which
run 03 widened. Hold after repair was +0.10 ns in every row that reached the tree.
