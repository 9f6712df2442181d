Partition pins over the northeast accumulator
=============================================

The first global route of ``cdm_voter`` after the clock tree stopped with overflow. The pins were spread
over the middle 80% of the north edge, so their east third stood above the northeast accumulator. Between
that macro's top edge and the die edge there are only its keep-out and the core margin, about 22 um, and
every net of a pin there had to run west along that strip before it could turn south into the logic.

.. code-block:: text

   [WARNING GRT-1285] 113 nets must cross the edge of the area from (669.6, 892.8) to (1357.4, 914.8) um,
   but at these settings the router counts 56 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 171% near
   (676.8, 878.4) um. With 335 tracks over 115% and 93 gcell edges short of free tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

The floorplan now places the pins over the free rows west of the northeast accumulator, from two keep-outs
inside the core's west edge to two keep-outs short of that macro. The order of the pin groups and the clock
in the middle of the run are unchanged, and the pins stay on Metal4 on the north edge, 2.4 um apart. This
also shortens the top's buses, which arrive from the west. The floorplan check passes on the new
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins over 80% of the edge
     - Pins west of the accumulator
   * - pin run on the north edge
     - 136 to 1222 um
     - 63 to 608 um
   * - global route
     - stopped (GRT-0116)
     - done, overflow 0
   * - tightest global-route area
     - 171% near (676.8, 878.4) um
     - 81% near (259.2, 432.0) um
   * - layer usage Metal2 / Metal3 / Metal4 / Metal5
     - not reached
     - 28 / 20 / 15 / 11%
   * - setup slack after the tree, slow corner, estimated wires
     - +0.72 ns
     - +1.33 ns

Not checked: the top's floorplan was not rebuilt on the new abstract in this run.
