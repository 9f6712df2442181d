Whole sign-off after the scan input buffers
===========================================

The fixes of run 03 were built from the stitching stage on, and a second whole run gave the first
``SIGNOFF PASS`` of ``cdm_voter``. It also wrote the partition's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 470 s
   PASS  slack        42 of 42 items passed, 470 s
   figures: ... setup_slack_ns=0.94602 hold_slack_ns=0.014836 ...
   SIGNOFF PASS cdm_voter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The buffers moved the placement a little, so the tree and the repairs differ from run 03. The worst setup
path is the scan enable from its input pin to the farthest retire registers, 0.95 ns inside the functional
budget. The worst hold check is a scan shift path at the fast corner
(``g_bin[0].u_accumulate.stage5_key[6]`` into ``frame_height_m1[4]``), which met by 15 ps although the flow
had repaired every hold check to 0.10 ns on estimated wires. The flow's readings of routed hold disagree
with each other: its exact extraction puts the worst SRAM input at -0.145 ns, its routed repair at +0.098
ns, and sign-off finds the SRAM inputs met by at least 0.19 ns at the slow corner. None of them is close
enough to sign-off to be used with a thin margin. The routed repair after detailed routing was therefore
raised from a hold margin of 0.05 ns to 0.12 ns, which added 601 hold buffers and one round of routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - setup slack, worst of modes and corners
     - +1.397 ns
     - +0.946 ns
   * - hold slack, worst of modes and corners
     - +0.022 ns
     - +0.015 ns
   * - clock latency, skew, port skew (slow)
     - 1.55 ns, 96 ps, 50 ps
     - 1.62 ns, 137 ps, 94 ps
   * - failing checks
     - structure, electrical, 22 stale pending rows
     - none
   * - cell area, utilization
     - 307,091 um2, 54.3%
     - 305,677 um2, 54.2%
