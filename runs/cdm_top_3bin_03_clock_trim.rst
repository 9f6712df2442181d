Twelve-bin top: clock trees balanced on the routed wires, third layout
=======================================================================

The second layout (``cdm_top_3bin_02_second_signoff``) measured 1.097 ns of flat skew against
0.7 ns, and +0.013 ns of setup at sign-off. This run takes the top through the architecture's
budget for the clock across the levels (section Twelve-bin derivative): each partition spans at most
0.30 ns, the partition clock pins lie within 0.05 ns, and the top's own sinks within 0.1 ns of the
partitions' window. It also retires the fixed setup margin of the routed repair
(``runs/timing_correlation_01.rst``) and takes up the match counter, the long north-south nets and
the reset tree. The partition is that of ``cdm_voter_3bin_02_sram_lead`` (span 0.229 ns).

Clock trees: what was tried
---------------------------

Every figure below is the slow corner on the sign-off's parasitics of the routed wires, as the clock
trim stage reads them, unless it is marked as the tree's estimate.

1. One tree over the top's sinks and the partition pins, as in the second layout, with a clock trim
   after detailed routing that puts delay cells ahead of early branches (commit d6a2160). With the
   new partition's views the tree balanced the top's registers against the partitions' internal
   insertion of about 1.5 ns through up to 20 levels of cells in the south margin, and on the routed
   wires the merger's registers came at 3.6 to 4.9 ns while the matcher's came at 3.3 to 3.7 ns. The
   trim's delay cells were legalized up to 770 um away where they had been asked into a full
   placement region, and their delay came out 0.26 to 8 times what was planned: the span went from
   2.26 to 1.90 and 2.39 ns over two rounds before global routing gave up on the congestion.
2. Two roots at the clock port, one over the top's sinks and one over the partition pins, built in
   one call on named nets, the nets behind the clock gates among them. The gated branches are then
   not balanced against the rest, and the partition pins, balanced to 0.066 ns on the estimate,
   came 0.66 ns apart on the routed wires.
3. The same with the clock kept to Metal2 to Metal5, whose wires the tree's estimate prices: the
   partition pins came 1.0 to 1.4 ns later than estimated. Left out again.
4. One driver per partition at the port with repeaters on its wire: 0.86 to 3.07 ns at the pins on
   the estimate already. Left out.
5. Kept (commit a498d1c): the partition pins leave the first tree, which is built over the top's
   registers, SRAMs and clock gates alone, with the gates balanced; the partitions then get a tree
   of their own from a root at the port, built on that root's net alone, which keeps the first tree
   as it stands. On the estimate the partition pins came at 1.58 to 1.62 ns and the top's
   registers at 2.2 to 3.2 ns. The trim's delay cells now take the nearest free site outside the
   placement regions, a partition's delay goes ahead of the highest branch that feeds that
   partition alone, and each round plans 85% of a lack over 0.2 ns, since a delay cannot be taken
   back.

The trim of the kept layout (``make top-route THREADS=8``, flow of commit a498d1c with the trim's
last change to small lacks):

.. code-block:: text

   partition clock pin u_voter2/clk_pix  1.642 ns, window 3.007 to 3.236 ns
   partition clock pin u_voter3/clk_pix  1.552 ns, window 2.917 to 3.146 ns
   partition clock pin u_voter0/clk_pix  1.350 ns, window 2.715 to 2.944 ns
   partition clock pin u_voter1/clk_pix  1.390 ns, window 2.755 to 2.984 ns
   clock groups: partitions 2.715 to 3.236 ns, top registers 3.031 to 3.470 ns, top SRAMs 3.129 to 3.182 ns; span 0.756 ns
   round 0: clock span 0.756 ns, partition pins 0.292 ns apart, 3 branches to delay
     0.089 ns ahead of clkbuf_4_1__f_clk_partitions/A: sg13g2_buf_1
     0.248 ns ahead of clkbuf_leaf_2_clk_partitions/A: sg13g2_dlygate4sd1_1
     0.214 ns ahead of clkbuf_leaf_3_clk_partitions/A: sg13g2_dlygate4sd1_1
   nets routed again: 5
   clock groups: partitions 3.043 to 3.355 ns, top registers 3.031 to 3.470 ns, top SRAMs 3.129 to 3.182 ns; span 0.440 ns
   delay cells gave 1.04 to 1.58 times their planned delay, median 1.49; scale now 1.49
   round 1: clock span 0.440 ns, partition pins 0.084 ns apart, 2 branches to delay

Round 1 stops: the two partitions 0.084 ns ahead lack less than the smallest delay cell gives.
The partition pins thus miss their budget of 0.05 ns by 0.034 ns, and the top's latest registers
(``u_partition_receive.ret_data_q``, 3.470 ns) lie 0.115 ns after the partitions' window, against
0.1 ns. The span over all groups is 0.440 ns by the partitions' windows as their final stage
measured them.

The flat check right after the trim (``make check-flat-timing-routed``, the flow's parasitics of
both levels, before the routed repair) gave:

.. code-block:: text

   pass: clk_pix insertion delay 3.470 ns at u_partition_receive.ret_data_q[74]$_DFF_P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   pass: clk_pix skew 0.523 ns from u_voter3/g_bin[1].u_accumulate.u_memory.u_macro/A_CLK to u_partition_receive.ret_data_q[74]$_DFF_P_/CLK, func slow_1p08V_125C (limit 0.7 ns)
   FAIL: setup func slow_1p08V_125C: worst slack -0.305 ns, total negative -0.404 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.009 ns, total negative 0.000 ns

Setup is repaired in the next stage. The flat skew is 0.08 ns above the trim's own figure, since the
partitions' window is measured from the partition's clock port alone.

Other changes of the layout
---------------------------

- Reset tree (commit 2721b61): the pixel reset's way to the record queue had passed 65 buffers,
  9.3 ns at the slow corner, and missed recovery by 1.9 ns on the global routes. A tree built by
  place in clusters of eight (1,170 buffers in four levels for 5,000 loads) left the worst recovery
  check at +1.35 ns on the global routes.
- Match counter (commit 447ab25): its registers had spread over 640 um of the south margin with the
  carry of its increment running along them, the worst path of the first layout. It is kept with its
  increment in a box of 200 um east of the partitions' results; no path through it is among the
  worst of this layout.
- North-south nets (commit 447ab25): the 345 nets that cross the partition group with pins 1 mm or
  more apart keep to Metal4 and above. In the second layout 48 mm of their vertical wire had run
  on Metal2. Kept to Metal5 and TopMetal1 alone, they over-asked TopMetal1 over the southeast
  partition and detailed routing ended with 36 shorts there. TopMetal1, at a fifth of Metal4's
  resistance a square, remains the router's first choice across the partitions.
- BIST status registers (commit 447ab25): kept in a box of 250 um beside their gate in the
  southwest corner. None of them is among the late sinks of this layout.

Routed repair with measured margins
-----------------------------------

The repair's margins are the sign-off's aims plus the gap between the stage's own extraction and
the sign-off's, measured on the database before each pass:

.. code-block:: text

   pass 1 before repair: setup -0.306 / 0.145 ns, hold 0.058 / 0.056 ns (sign-off's parasitics / own, functional mode); shift mode setup 0.567 / 1.025 ns, hold 0.058 / 0.056 ns
   pass 1: repair with setup margin 0.558 ns and hold margin 0.030 ns
   pass 2 before repair: setup 0.111 / 0.596 ns, hold 0.058 / 0.056 ns (...); shift mode setup 0.572 / 1.031 ns, hold 0.058 / 0.056 ns
   nets routed again for limits: 18
   router violations: 0
   antenna violations: 0
   after repair on the sign-off's parasitics: setup 0.129 ns, hold 0.058 ns; shift mode setup 0.578 ns, hold 0.058 ns

The second pass found both aims met and did not repair. The antenna stage found no partition pin
that OpenROAD's checker fails.

Flat check on the sign-off's parasitics
---------------------------------------

``make check-flat-timing`` on the sign-off run's netlists and parasitics of both levels:

.. code-block:: text

   pass: setup func slow_1p08V_125C: worst slack 0.129 ns, total negative 0.000 ns
   pass: hold func fast_1p32V_m40C: worst slack 0.044 ns, total negative 0.000 ns
   pass: setup shift slow_1p08V_125C: worst slack 0.578 ns, total negative 0.000 ns
   pass: hold shift fast_1p32V_m40C: worst slack 0.044 ns, total negative 0.000 ns
   pass: clk_pix insertion delay 3.510 ns at u_partition_receive.ret_data_q[74]$_DFF_P_/CLK, func slow_1p08V_125C (limit 5.1 ns)
   pass: clk_pix skew 0.563 ns from u_voter3/g_bin[1].u_accumulate.u_memory.u_macro/A_CLK to u_partition_receive.ret_data_q[74]$_DFF_P_/CLK, func slow_1p08V_125C (limit 0.7 ns)

Arrivals by group, slow corner (``build/checks_3bin/flat/func_slow.arrivals``):

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - First arrival
     - Last arrival
   * - top registers
     - 5,925
     - 3.031 ns
     - 3.510 ns
   * - top SRAMs
     - 4
     - 3.130 ns
     - 3.173 ns
   * - u_voter0 SRAMs and registers
     - 7 and 5,130
     - 3.018 ns
     - 3.251 ns
   * - u_voter1 SRAMs and registers
     - 7 and 5,130
     - 3.056 ns
     - 3.290 ns
   * - u_voter2 SRAMs and registers
     - 7 and 5,130
     - 2.988 ns
     - 3.220 ns
   * - u_voter3 SRAMs and registers
     - 7 and 5,130
     - 2.947 ns
     - 3.179 ns

The flat skew is 0.563 ns against 0.7 ns, within the aim of 0.6 ns (second layout 1.097 ns). Each
partition spans 0.23 ns (budget 0.30). The partitions' clock pins lie 0.109 ns apart by their
first SRAM clock pins (budget 0.05 ns, missed). The top's registers reach 0.220 ns past the
partitions' window (budget 0.1 ns, missed), at the partition results' receive registers in the
south margin; the budget's total holds with 0.137 ns to spare. The flat setup of +0.129 ns and hold
of +0.044 ns meet the aims of 0.1 and 0.03 ns.

Own checks on the final databases
---------------------------------

``make check-scan check-bist-faults THREADS=6`` on the third layout's final netlists:

.. code-block:: text

   chain 0 to 7: 2565 flops each, 463 bits compared after 2565 shifts (the partitions' chains)
   chain 8: 2962 flops, 66 bits compared after 2962 shifts
   chain 9: 2963 flops, 65 bits compared after 2963 shifts
   chain 10: 140 flops, 2888 bits compared after 140 shifts
   SCAN PASS
   none                  none    ...  0x00000001  0x00000001  0  pass
   (one stuck-at fault in each of the 20 SRAMs, each named by its own BIST_STATUS bit)
   21 cases, 0 missed, 0 bus errors
   BIST FAULTS PASS

Fourth layout, stopped
----------------------

The third layout's sign-off (below) found the buffer of ``rst_pix_n`` taken out by the reset tree,
which had also been built on the tie-high net of the flops without a reset, and seven slews over
2.507 ns (worst 2.753 ns) behind ``buf_8`` drivers of 5 to 6 mm of wire across the partition group.
Commits 4e60268 and 9815c99 keep the tie net and the port buffers out of the reset tree and upsize
such drivers in the routed repair. The fourth layout, made with them (``make top-route
THREADS=8``), placed one reset tree, and its clock trim took four rounds to a span of 0.523 ns with
the partition pins 0.041 ns apart. Its detailed route left two shorts on TopMetal1 over
``u_voter1`` and 403 antenna violations after the trim, and the routed repair stopped at its first
extraction, which refuses a layout with shorts (``RCX-0577``). A call of the router's mending step
at the start of the stage left the two shorts, and was not kept. The upsizing of slew drivers has
therefore not run yet.

``make check-ir-sum`` on the sign-off run's drops of both levels:

.. code-block:: text

   pass: u_voter3 VDD: 2.93 mV at its pins (3003.0800, 840.9280) + 0.49 mV inside at FILLER_219_849 (416.6700, 835.5470) = 3.42 mV at the measured power, 4.28 mV at 1.25 times it (limit 24 mV)
   (the other seven partition rails 3.42 to 4.26 mV at 1.25 times)
   IR SUM PASS

The four-state run is part of CI's test command and ran there at commit 3b1105f (13 passed, 0
failed, 1,622 s).

Sign-off
--------

``signoff run signoff/cdm_top_3bin.toml -j 4 --record`` on the third layout, with the configuration
of commit 3b1105f, after the partition's own run (2,197 s to the mutants, about 46 minutes):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 410 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer10326/A 2.753 ns (at most 2.507), u_partition_receive.ret_data_q[32]$_DFF_P_/D 2.66 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 7 pins over; (the same pins)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_pix_n
   PASS  slack        42 of 42 items passed, 414 s
   PASS  lvs          12 of 12 items passed, 851 s
   PASS  routing      6 of 6 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   OPEN  mutants      1 of 2 items passed, 2197 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  faults       6 of 7 items passed, 273 s
           fail partition_pin_slowed: the command exited with 0 and did not print 'FAIL: setup func slow_1p08V_125C'
   SIGNOFF FAIL cdm_top_3bin (not signed off): 28 passed; failed: electrical; open: mutants, faults

An earlier whole run on the same layout, started while the partition's own run was still going,
failed drc, lvs and levels as well, since nothing yet showed the partition's GDS clean; that run is
not counted.

- The seven slews lie on wires of 5 to 6 mm that cross the partition group between the margins,
  driven by ``buf_8``; the flow's final stage reported the same seven pins. The routed repair now
  upsizes such drivers (commit 9815c99), not yet run on a complete layout.
- ``rst_pix_n`` lost its port buffer to the reset tree, which had also been built on the tie-high
  net (commit 4e60268 keeps both out).
- The planted fault ``partition_pin_slowed`` now has a clean run that passes (the flat check), but
  its 1 pF on the partition's ``pix_valid`` pin changed no flat slack on this layout, so the fault
  went uncaught. It now plants 10 pF, which fails flat setup by 46.6 ns. ``signoff run
  signoff/cdm_top_3bin.toml --only faults`` at commit 3dd81c8 (its own output folder, 239 s) then
  passed all seven planted faults, the clean run of ``partition_pin_slowed`` included, and asked for
  its pending row to go, which it has.

.. code-block:: text

   FAIL  faults       7 of 8 items passed, 239 s
           fail pending/partition_pin_slowed: nothing fails under the pending row cdm_top_3bin:faults:partition_pin_slowed: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``cdm_top_3bin_02_second_signoff``)
     - Third layout
   * - Setup and hold by the partition's views, all modes and corners
     - +0.013 ns, +0.052 ns
     - +0.129 ns, +0.058 ns
   * - Setup and hold, flat, both modes
     - +0.012 ns, +0.052 ns
     - +0.129 ns, +0.044 ns
   * - Flat insertion and skew, slow corner
     - 3.54 ns, 1.097 ns
     - 3.51 ns, 0.563 ns
   * - Flow against sign-off, setup at the slow corner
     - +0.195 ns against +0.013 ns
     - +0.129 ns against +0.1294 ns
   * - Static IR drop, top grid; sum at 1.25 times the power
     - 0.268%; 4.29 mV
     - 0.276%; 4.28 mV
   * - Power under the virus, typical corner
     - 140.0 mW
     - 139.1 mW
   * - Cell area
     - 679,941 um2
     - 685,072 um2
   * - Sign-off
     - OPEN: mutants (tool row), faults
     - FAIL: electrical; open: mutants (tool row), faults

The layout picture is ``runs/cdm_top_3bin_routed.png``.
