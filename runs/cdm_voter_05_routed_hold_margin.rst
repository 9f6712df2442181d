Routed hold margin for the scan shift paths
===========================================

Run 04 passed sign-off with only 15 ps of hold on a scan shift path at the fast corner, although the flow
had repaired every hold check to 0.10 ns on estimated wires. The routed repair after detailed routing now
aims at 0.12 ns by its own reading of the extracted wires, where it had aimed at 0.05 ns and found nothing
to do. It added 601 hold buffers in one round, and the route of that round ended with no violation.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 1.059, total 0.000, hold slack 0.098, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 601 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 1.059, total 0.000, hold slack 0.141, pins at or over limits 0.
   figures: ... setup_slack_ns=0.94571 hold_slack_ns=0.0647 ...
   SIGNOFF PASS cdm_voter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup slack, worst of modes and corners
     - +0.946 ns
     - +0.946 ns
   * - hold slack, shift mode, fast corner
     - +0.015 ns
     - +0.065 ns
   * - hold slack, functional mode, fast and slow corner
     - +0.09 and +0.19 ns
     - +0.13 and +0.32 ns
   * - placed cells, cell area, utilization
     - 11,921, 305,677 um2, 54.2%
     - 12,522, 310,068 um2, 54.6%
   * - wire length, vias
     - 762,006 um, 96,518
     - 766,591 um, 98,629
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - IR drop, power
     - 0.035% (0.42 mV), 19.05 mW
     - 0.035% (0.42 mV), 19.07 mW

The run wrote its figures to ``runs/signoff.csv``. The IR drop is still fed over every TopMetal1 pin
shape of the partition rather than only where the top's TopMetal2 straps cross them.
