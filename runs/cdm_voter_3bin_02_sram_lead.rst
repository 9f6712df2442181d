Twelve-bin partition: SRAM clock lead set on routed wires
=========================================================

The first pass (``cdm_voter_3bin_01_first_signoff``) led the partition's SRAM clock branch by
0.3 ns over the earliest register on the clock tree stage's estimated wires; routed, the lead was
about 0.46 ns and the partition spanned 0.632 ns from its first SRAM clock pin to its last register.
The architecture (section Twelve-bin derivative, Clock across the levels) gives the partition
0.30 ns of the flat 0.7 ns.

What changed (commit d7ee83e)
-----------------------------

- The clock tree stage aims the branch 0.1 ns after the earliest register on estimated wires, a
  starting point set by the first pass's difference between estimate and routing (0.17 ns).
- The detailed route then reads the lead on OpenROAD's extraction of its own wires, scaled by 1.12
  at the slow corner as the sign-off scales them, and puts a delay cell ahead of the branch's root,
  or takes the first one out, until the lead lies between 0 and 0.1 ns.
- The SRAMs' hold time at their inputs is met by delay on the data path: 544 hold buffers at the
  clock tree stage and 847 in the rounds of hold repair on the routed wires (margin 0.12 ns).
- The final stage writes the clock window (first and last SRAM clock pin, first and last register,
  from the clock port) for the top's clock trim, and every routed stage and the timing views time
  on the sign-off's parasitics (``runs/timing_correlation_01.rst``).

Clock on the routed wires, slow corner, sign-off's parasitics (``make voter-route THREADS=8``):

.. code-block:: text

   clock tree stage (estimate)   SRAM clock lead -0.028 ns over the earliest register, 1 delay cell
   detailed route, first read    SRAM clock pins 1.279 to 1.327 ns, registers 1.455 to 1.591 ns: lead 0.128 ns, span 0.313 ns
                                 SRAM clock lead 0.128 ns: sg13g2_buf_1 added ahead of the branch
   detailed route, second read   SRAM clock pins 1.363 to 1.411 ns, registers 1.458 to 1.594 ns: lead 0.046 ns, span 0.231 ns
   final stage                   SRAM clock pins 1.365 to 1.413 ns, registers 1.458 to 1.594 ns: lead 0.045 ns, span 0.229 ns

The span falls from 0.632 to 0.229 ns, inside the 0.30 ns budget. The SRAMs' read path loses the
lead, and setup falls from +1.535 to +1.144 ns. The refactor of the lead's measure into
``flow/voter/clock_window.tcl`` was rerun by make and gave the same ``detailed_route.odb`` and
``final.def`` (md5).

Sign-off
--------

``make voter-signoff VOTER_SIGNOFF_FLAGS=--record`` at commit 8030287 (flow of d7ee83e), 1,091 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 182 s
   PASS  lvs          11 of 11 items passed, 313 s
   PASS  electrical   19 of 19 items passed, 545 s
   PASS  slack        42 of 42 items passed, 545 s
   PASS  antenna      1 of 1 items passed, 566 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1091 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cdm_voter_3bin: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (4d6f982)
     - This run
     - Flow's final stage, this run
   * - Setup, functional, slow corner
     - +1.535 ns
     - +1.144 ns
     - +1.140 ns
   * - Hold, functional, fast corner
     - +0.135 ns
     - +0.141 ns
     - +0.141 ns
   * - Hold, shift mode, fast corner (the worst hold)
     - +0.077 ns
     - +0.069 ns
     - not reported by the stage, which times the functional mode
   * - SRAM clock lead and span, routed
     - about 0.46 ns and 0.632 ns
     - 0.045 ns and 0.229 ns
     -
   * - IR drop, power
     - 0.038%, 24.85 mW
     - 0.041%, 24.93 mW
     -
   * - Die area (goal 1,710,000 to 1,890,000 um2)
     - 1,798,863 um2
     - 1,798,863 um2
     -

The flow's final stage agrees with the sign-off within 4 ps of setup and 1 ps of hold. The die-area
goal of the locked limits passes. The layout is ``runs/cdm_voter_3bin_routed.png``.
