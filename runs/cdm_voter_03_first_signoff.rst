First whole sign-off of the partition
=====================================

The first whole run took the layout of runs 01 and 02 through every check in 21 minutes, with four cores.
Timing, the decks, the grid, IR drop, the gate-level bench and the equivalence check all passed. The
verdict was still a failure, for three reasons that were the flow's or the configuration's own.

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 31 s
           fail pending/*: nothing fails under the pending row cdm_voter:placement: remove the row
   OPEN  structure    5 of 6 items passed, 11 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ctl_row[4], ctl_row[5], ctl_row[6]
   OPEN  electrical   18 of 19 items passed, 441 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   figures: ... setup_slack_ns=1.3969 hold_slack_ns=0.021989 ...
   SIGNOFF FAIL cdm_voter (not signed off)

Twenty-two rows of the pending list described a layout that did not yet exist, and nothing failed under
them any more, so they were removed. The partition reads only the low four bits of ``ctl_row``, because its
accumulator window holds 16 rows, so the three upper bits are now listed as unread inputs with that reason.
The scan chains were stitched straight from the ``scan_in`` pins to their first flops after the port
buffers had been placed; the stitching now puts a buffer beside each ``scan_in`` pin first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
   * - setup slack, worst of modes and corners
     - +1.397 ns (functional, slow)
   * - hold slack, worst of modes and corners
     - +0.022 ns (shift, fast)
   * - clock latency, skew at the registers, port skew
     - 1.55 ns, 96 ps, 50 ps (slow)
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - IR drop, power
     - 0.03% (0.37 mV), 19.0 mW
   * - cells placed, utilization
     - 12,014, 54.3%

The IR drop was computed with each supply fed over all 18 of its TopMetal1 pin shapes, not only where the
top's TopMetal2 straps cross them.
