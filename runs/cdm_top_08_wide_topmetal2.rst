Wider TopMetal2 straps and reset tests at the top
=================================================

The top's own IR drop was 0.700% against its 0.7% share in runs 06 and 07. The map of run 07
(``cdm_top_07_ir_VSS.png``) is lowest along the north and south strips, which hold the taps,
and highest at the partitions and in the middle of the west strip, up to 8.39 mV at
``u_voter3``. Each partition's current reaches its middle along the horizontal TopMetal2
straps, fed from the TopMetal1 straps of the channel, the east edge and the west strip. The
straps were 10 um wide on a 50 um pitch per rail. They are now 17 um, which covers 68% of
TopMetal2, under its 70% density limit (the sign-off decks did not check density). TopMetal1
is unchanged, and each tap widens with its strap to 10 um by 17 um. The top was rebuilt from
its synthesis and routed to an identical DEF twice.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1167 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 330 s
   OPEN  mutants      1 of 2 items passed, 2083 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN cdm_top (not signed off): 30 passed; open: mutants

Made at commit 1166589 with
``make top-signoff TOP_SIGNOFF_FLAGS=--record``, and ``make checks`` on the same databases. The
maps ``cdm_top_07_ir_VSS.png``, ``cdm_top_08_ir_VSS.png`` and ``cdm_top_08_ir_VDD.png`` were drawn
by ``scripts/handoff_ir_map.py`` from the two runs' voltage files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - IR drop, VSS and VDD, top's own
     - 0.700%, 0.613%
     - 0.500%, 0.468%
   * - setup and hold slack, top by level
     - +0.119 ns, +0.014 ns
     - +0.331 ns, +0.041 ns
   * - setup and hold slack, flat
     - +0.194 ns, +0.014 ns
     - +0.270 ns, +0.041 ns
   * - pixel-clock insertion and skew, flat
     - 2.72 ns, 0.585 ns
     - 2.80 ns, 0.638 ns
   * - IR sum at 1.25 times the power, worst instance
     - 10.99 mV
     - 8.00 mV (``u_voter3``, VSS)
   * - power under the virus
     - 112.7 mW
     - 112.6 mW
   * - mutants, all modules and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The flat skew grew by 53 ps to 0.638 ns, within the 0.7 ns limit but above run 07. It runs from
``u_voter0``'s accumulator clock pin to a merger register at 2.80 ns. The top's tree was rebuilt
on the new synthesis and placement and no fix was tried.

Mutant survivors
----------------

The top bench misses the bar by one mutant. Three attempts were made on its five survivors.

1. Run 07's bench, which resets with the clocks running: 25 of 30.
2. Resets with ``clk_pix`` or ``clk_apb`` stopped, held 140 ns to 1.34 us, from busy states over
   every cycle of a table access, a BIST and a match, with the ports checked at each assertion,
   and resets in scan mode followed by a checked frame: 25 of 30. No port of the unmutated
   design misbehaved. Planted faults in RTL copies (``match_data`` and ``apb_prdata`` without
   reset, a synchronizer stage without reset, the scan bypass forced) fail the new checks.
3. Equivalence of each mutated top against the unmutated one from reset, with registers that
   lose their reset left free, by the equivalence tool in its reset mode. The unmutated design
   proved equal to itself, and a mutant that the bench catches (``match_irq`` stuck at 1) came out
   not equal. The survivors ``ret_pair_q``, ``entry_valid`` and the merger condition came out
   inconclusive after 430 to 650 s, with no relation found between the registers. These runs
   were made by hand and are not a make target.

Each survivor was traced to the ports. ``ret_pair_q`` is read only with ``ret_valid_q``, which
is reset, and reloads from ``u_voter0`` before any reader leaves reset. ``entry_valid`` reloads
at every matcher edge and matters only two edges after a read. ``match_abort``, stale after a
reset in scan mode, aborts a matcher that the reset left idle. The second stage of
``u_voter3``'s synchronizer, without reset, keeps that partition out of reset until the first
edge after the clock starts, while the top is still in reset and its receiving registers
reload the partition's reset outputs before use. The merger condition differs only when both
neighbours are invalid, which alters the clear flag of an empty entry only.
