Margins and a routing column beside the memories
================================================

The first global route of the top failed (GRT-0116). The partitions block every signal layer and the
memories block Metal1 to Metal4, and with the memories in the middle of the west strip the logic between
them could reach the margins only over the memories, on Metal5 and TopMetal1.

.. code-block:: text

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 578% near (158.4, 1843.2) um.
   [WARNING GRT-1285] 1087 nets must cross the edge of the area from (0.0, 648.0) to (468.0, 1519.2) um,
                      but at these settings the router counts 417 tracks across it

The rest of the overflow lay in the 30 um channels between the partitions. The top's own logic synthesizes
to about 26,000 cells, against the 14,000 that sized the plan's outline, so the margins of 220 um were kept
to the plan's figure while the logic grew.

The margins are now 280 um. At 1.4:1 that widens the die by 170 um, and the memories stand against the west
edge of the strip, so that the width becomes a column beside them from the south margin to the north margin.
That left about 220 wires of the merger between the north and south margins in the east half, in the channel
between the partitions. Holding the merger and the bus registers in the west half of the south margin, as
the plan's buses run, sent 1,509 wires along the south margin, which has 906 tracks, and lengthened the
wiring by half; that was taken back. The east strip was widened from 20 to 100 um instead, from the west
strip, to give those wires a second way. The global router hardly used it: the overflow stayed in the channel,
and the share of the die over 100% fell from 0.6% to 0.1% with a placement that differed in other ways too,
so the gain is not shown to come from the strip.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Share of die over 100%
     - Tightest gcell
     - Wire length
     - WNS after repair
     - Hold
   * - margins 220 um, memories in the middle
     - 3244 x 2317
     - 7.1%
     - 578%
     - 4.82 m
     - not repaired (GRT-0116)
     -
   * - margins 280 um, memories to the west
     - 3413 x 2438
     - 0.6%
     - 133%
     - 4.25 m
     - +0.044 ns
     - +0.095 ns
   * - same, merger held in the south-west
     - 3413 x 2438
     - 9.3%
     - 649%
     - 6.74 m
     - not repaired (GRT-0116)
     -
   * - margins 280 um, east strip 100 um
     - 3413 x 2438
     - 0.1%
     - 114%
     - 4.48 m
     - +0.933 ns
     - +0.101 ns

The global router still counts overflow on Metal2 in the channel between the partitions, against the
capacity that its layer adjustments hold back for the detailed router. On that floorplan the detailed router
finished without a violation. A later build, after the scan inputs got their buffers, stopped the global
router at the same share of the die (0.1% over 100%, 124% at most) with GRT-0116, so the flow now keeps the
global routes with their overflow and leaves it to the detailed router, which again finished without a
violation. Timing is on estimated wires from the global routes, at the slow and fast corners.
