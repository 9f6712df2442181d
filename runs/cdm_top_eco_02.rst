Release 1.1's ECO with a second repair round on sign-off parasitics
===================================================================

``make eco THREADS=8`` rebuilt the ECO from release 1.0.1's final database at commit 84398a2,
with the fix stage in two rounds and the stages' shared code factored (same flow otherwise as
``cdm_top_eco_01``). ``make eco-signoff`` (``--record``) and ``make eco-checks`` then ran on the
result. The same build gave ``signoff run --release`` on the ECO configuration and on the
partition, and both mutant rows were tried again with the command at version 1.6d.

Fix rounds
----------

In ``cdm_top_eco_01`` the fix stage's reroute of 235 nets moved the release's net ``net14266``
(``load_slew15604`` to ``A_DIN[25]`` of the crater table and of ``TRI_HI``) onto a longer path,
and sign-off read 0.387 ns of slew at the SRAM pin against its 0.38 ns. The flow's own extraction
showed no limit missed there. The fix stage now runs twice. Each round reads the sign-off
command's parasitics of the database before it (``--only parasitics``) and names every net over
a limit in them. The first round repairs the ECO's nets and those nets, and the second repairs
only the nets over a limit. A net that the router leaves with violations is routed once more,
and a violation left after that stops the stage.

A first try freed the ECO's nets in the second round too. Repair then buffered 14 of them again,
and their reroute left 157 router violations in the crowded northwest corner (x about 180 to
290 um, y 1,550 to 1,700 um, more nets than tracks on Metal5 and TopMetal1), so the final stage's
extraction stopped on the shorts. That try was not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Wall time
   * - repair
     - 1,113 cells added, 304 resized; setup +0.385 ns, hold +0.032 ns on its own estimates
     - 212 s
   * - route
     - incremental reroute, one round of repair and 795 nets again; 0 router violations, 0
       antenna violations
     - 654 s
   * - fix parasitics, round 1
     - sign-off parasitics of ``route.def``
     - 168 s
   * - fix, round 1
     - no net over a limit; setup -0.310 to +0.151 ns, hold +0.055 ns; 235 nets rerouted, 0
       router violations
     - 224 s
   * - fix parasitics, round 2
     - sign-off parasitics of ``fix.def``
     - 155 s
   * - fix, round 2
     - one net over a limit, ``net14266``; 3 buffers added and 1 cell resized on it, 4 nets
       rerouted, 0 router violations; setup +0.085 ns, hold +0.055 ns
     - 162 s
   * - final
     - final database, netlist and parasitics; GDS and picture
     - 6 s and about 2 min

The edit, placement and scan stages gave the same figures as in ``cdm_top_eco_01``, and the ECO
netlist and the final netlist both prove equal to release 1.1's RTL. The cells added rose from
4,190 to 4,193 with the second round's buffers, and the nets routed differently from 3,540 to
3,543. The frozen table that ``scripts/eco_frozen.py`` generates came out unchanged (3,042 cells
excepted).

Sign-off
--------

``make eco-signoff`` at 84398a2:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 660 s
   PASS  electrical   19 of 19 items passed, 1075 s
   PASS  slack        42 of 42 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  gatesim      24 of 24 items passed, 2325 s
   OPEN  mutants      1 of 2 items passed, 3408 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 812 s
   SIGNOFF OPEN cdm_top_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, record

The slew limit is met at every corner. The mutant check caught 25 of 30 and 17 of 20 in control
logic, with survivors 6, 7, 9, 15 and 24 undecided as before, and stays open on its ``tool:``
row. The goals pass: worst field 68.8%, wrong records 5.6%, dense catalog loss 2.7%, worst full
list 156,993 cycles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - ECO, ``cdm_top_eco_01``
     - ECO, this run
   * - cells at the top (placed, without fill)
     - 34,631
     - 36,248
     - 36,251
   * - cell area
     - 621,840 um2
     - 645,083 um2
     - 645,159 um2
   * - cells added, removed, resized, moved
     -
     - 4,190, 2,573, 455, 250
     - 4,193, 2,573, 455, 250
   * - setup, slow corner, by level
     - +0.459 ns
     - +0.086 ns
     - +0.084 ns
   * - hold, fast corner, by level
     - +0.055 ns
     - +0.054 ns
     - +0.054 ns
   * - setup and hold, flat, func
     - +0.458 ns, +0.055 ns
     - +0.085 ns, +0.055 ns
     - +0.083 ns, +0.055 ns
   * - setup and hold, flat, shift
     - +2.287 ns, +0.055 ns
     - +2.480 ns, +0.055 ns
     - +2.480 ns, +0.055 ns
   * - pixel-clock insertion, flat
     - 2.783 ns
     - 2.804 ns
     - 2.788 ns
   * - pixel-clock skew, flat
     - 0.556 ns
     - 0.579 ns
     - 0.563 ns
   * - static IR drop, top grid
     - 0.502% (6.02 mV)
     - 0.503% (6.04 mV)
     - 0.503% (6.04 mV)
   * - IR sum at 1.25 x power, worst
     - 8.02 mV (u_voter3 VSS)
     - 8.05 mV (u_voter3 VSS)
     - 8.05 mV (u_voter3 VSS)
   * - power, power-virus workload
     - 113.6 mW
     - 114.8 mW
     - 114.8 mW
   * - wire length
     - 3,655,596 um
     - 3,911,657 um
     - 3,911,532 um

Own checks on the ECO's database (``make eco-checks``) pass: every flop a scan flop on the
scan_en tree and no open supply pin; scan shift on all 11 chains (20,278 flops); the four-state
run on release 1.1's sources (0 unknowns); the BIST fault bench on the final netlist; flat
timing and the IR sum as in the table.

``make eco-extra-rules`` ran the drc check alone with the kit's extra rules on the ECO's GDS:
``PASS drc 3 of 3 items passed, 3672 s``, 0 markers, with the partition and the SRAMs as black
boxes (the partition passed on its own) and density not checked, since the block is not filled.

Release bars and mutants
------------------------

``signoff run signoff/cdm_voter.toml --release`` on the same build gave ``SIGNOFF PASS cdm_voter:
31 passed; not applicable: frozen, rebuilt, levels``. The ECO's release run (``--release``,
4,131 s for its mutant check) failed on its mutant score alone, since the release bars allow no
open item:

.. code-block:: text

   SIGNOFF FAIL cdm_top_eco (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

The mutant check alone (``--only mutants``) left the same five survivors undecided on release
1.0.1 (1,308 s) and on the ECO (1,593 s), 25 of 30 each, so both ``tool:`` rows stand.

Hand-off
--------

``make -j 4 handoff THREADS=2`` on the same build took 13 minutes. It collected release 1.0.1's
130 files (589 MB) under ``build/handoff/`` and, by ``make handoff-eco``, release 1.1's 130 files
(633 MB) under ``build/handoff_eco/``, both manifests naming commit b0de93d with five paths
changed (this record, the README, ``runs/runs.rst``, ``runs/signoff.csv`` and the picture). The
ECO's flat timing there gives the same setup (+0.083 ns, func, slow) and hold (+0.055 ns, func,
fast) as ``make eco-checks``.

Not done: the release run from a clean checkout (``make signoff`` with the ECO, then ``make
handoff``).
