Timing correlation between the flow and the sign-off
=====================================================

The architecture (section Twelve-bin derivative, Timing correlation) asks the flow's routed stages
to time as the sign-off does, within about 20 ps at each corner and mode. On the derivative's
second top layout (``cdm_top_3bin_02_second_signoff``, layout of commit 3deb0fe) the flow read
+0.195 ns of setup at the slow corner on its own extraction scaled by 1.12, and the sign-off read
+0.013 ns.

What differed
-------------

The layout's final database was timed in one laypnr session with the flow's corners, constraints
and views, on three sets of parasitics (commit d6a2160, by hand from the saved database). The
sign-off's own report of the same run is given beside them.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow corner, functional mode
     - Hold, fast corner
   * - the sign-off's files (``parasitics/slow_1p08V_125C.spef`` and the fast one), as the sign-off
       reported them
     - +0.0125 ns
     - +0.0522 ns
   * - the same files, timed in the flow's session
     - +0.0116 ns
     - +0.0517 ns
   * - the flow's own extraction (laypnr), capacitance times 1.12 and 0.88
     - +0.1947 ns
     - +0.0536 ns
   * - the flow's own extraction with the cut layers' resistance set from the technology LEF, times
       1.12 and 0.88
     - -0.0150 ns
     - +0.0520 ns
   * - OpenROAD's extraction of the layout's DEF with the kit's rules, times 1.12 and 0.88
       (``flow/corner_parasitics.tcl``)
     - +0.0116 ns
     - +0.0517 ns

The derates, the partition's views and the clock's arrival are the same in both tools: timed on the
sign-off's own files, the flow's session reads within 1 ps of the sign-off. All of the difference
lies in the parasitics:

- The sign-off extracts with OpenROAD's extractor (``openroad``, rules model 0), which takes each cut
  layer's resistance from the technology LEF (22 ohm a contact, 20 ohm a via on Via1 to Via4, 4.0 and
  2.2 ohm on the top vias). The routed database in laypnr carries no cut resistance, so its extraction
  read a fifth of the sign-off's resistance (median ratio over the nets 5.5; 2.1 on the worst path's
  longest net, 887 against 413 ohm).
- With the cut resistances set, laypnr's extraction reads the same resistance (median ratio 1.004) but
  about 3% more capacitance (median ratio 0.968 of the sign-off's typical file to laypnr's; the
  options for coupling reach, context depth and threshold changed nothing), which made it 27 ps
  pessimistic on setup.
- OpenROAD's extraction of the DEF equals the sign-off's files (median ratio 1.000 in resistance
  and capacitance) and, scaled by 1.12 and 0.88 as the sign-off's ``C_UNIT`` shows, gives the
  sign-off's slacks to 1 ps.

The worst path of the layout (``u_frame_control.list_merger`` to ``u_registers.response_rdata[23]``,
slow corner), as each extraction reads it:

.. code-block:: text

   sign-off's parasitics          launch clock 3.030  rebuffer9674/X 9.088  arrival 10.532  capture clock 11.085  slack +0.012
   own extraction x 1.12          launch clock 2.965  rebuffer9674/X 8.933  arrival 10.312  capture clock 11.104  slack +0.253
   OpenROAD's extraction x 1.12   launch clock 3.030  rebuffer9674/X 9.088  arrival 10.532  capture clock 11.085  slack +0.012

The own extraction reads the data 0.22 ns early, most of it on the long nets of the small buffers
(``rebuffer9674``, a ``buf_1`` on 0.18 pF), and the launch clock 65 ps early.

What changed in the flow
------------------------

- Every routed stage of both levels (the partition's detailed route and final stage, the top's
  clock trim, routed repair, antenna stage and final stage) and the partition's timing views time on
  OpenROAD's extraction of the stage's DEF, scaled by 1.12 at the slow corner and 0.88 at the fast
  one (commits d7ee83e and d6a2160).
- The stages' own extraction, which laypnr's repair rounds run, is given the cut resistances of the
  technology LEF.
- The fixed setup margin of 0.5 ns on the top's repair rounds is retired. Each pass of rounds takes
  as margins the sign-off's aims (0.1 ns setup, 0.03 ns hold) plus the gap between the stage's own
  extraction and the sign-off's on the database, measured before the pass, in both modes.

On the partition of the first pass (run ``cdm_voter_3bin_01_first_signoff``), the flow's final
stage on these parasitics read setup +1.5328 ns and functional hold +0.1352 ns at the fast corner,
against the sign-off's +1.5347 and +0.1352 ns.

After
-----

On the top's third layout (``cdm_top_3bin_03_clock_trim``, flow of commit a498d1c), the flow's final
stage and the sign-off read, at each corner and mode that binds:

.. list-table::
   :header-rows: 1

   * - Slack
     - Flow's final stage
     - Sign-off
   * - setup, functional mode, slow corner
     - +0.129 ns
     - +0.1294 ns
   * - setup, shift mode, slow corner
     - +0.578 ns
     - +0.5779 ns
   * - hold, both modes, fast corner
     - +0.058 ns
     - +0.0582 ns

The routed repair's first pass measured a gap of 0.458 ns of setup between its own extraction and
the sign-off's on that database, and repaired with a margin of 0.558 ns; the second pass found the
aims met. On the partition (``cdm_voter_3bin_02_sram_lead``) the flow read +1.140 ns of setup and
+0.141 ns of functional hold against the sign-off's +1.144 and +0.141 ns. Every figure agrees within
the architecture's 20 ps.
