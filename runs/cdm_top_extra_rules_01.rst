The kit's extra DRC rules on the top
====================================

The top's sign-off configuration runs the kit's main DRC rules only (``extra_rules = false``), as
its release does for a design of over 10,000 cells. The partition's GDS passes the extra rules in
its own sign-off runs, but the top's own area had not been checked by them: the west strip with its
SRAMs, the north, south and east strips, the channels and the TopMetal2 straps. ``make
top-extra-rules`` runs the sign-off command's DRC alone on a copy of the top's configuration that
differs only in ``extra_rules = true``. It is left out of CI and of ``make signoff``, since the
extra rules take about an hour on one core a deck.

Two runs were made, one on each layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Markers
     - Wall time
   * - run 08 (release 1.0), by the same command on the same kind of configuration copy
     - PASS, 3 of 3 items
     - 0 in every deck
     - 3824 s
   * - run 09, commit 52c455f, ``make top-extra-rules THREADS=4``
     - PASS, 3 of 3 items
     - 0 in every deck
     - 3573 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3566 s
           note: black boxes, not checked inside: cdm_voter (passed in build/signoff/cdm_voter/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

Of the nine decks, the two largest extra decks took 2858 s and 3137 s and the others 409 s to
684 s, side by side. Nothing was found, so no fix followed. Density was not checked, because the
block is not filled; the integration notes give each layer's share for the chip's fill.
