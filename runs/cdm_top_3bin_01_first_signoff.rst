First sign-off of the twelve-bin top
====================================

The top at ``CDM_BINS=3`` was routed with ``make top-route THREADS=8`` at commit 00df296, on the views of
the routed partition of run ``cdm_voter_3bin_01_first_signoff``, and judged with ``make top-signoff
TOP_SIGNOFF_FLAGS=--record`` (the whole sign-off in both modes at all three corners, four jobs, 2,022 s).
The run fails on four checks and leaves the mutant item open on its tool row.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 162 s
           fail nets: 1 nets break an antenna rule: net3610 on Metal4 at u_voter2/pix_y[8] (ratio 218.42, at most 200.00)
   FAIL  electrical   11 of 19 items passed, 443 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_partition_receive.ret_data_q[18]$_DFF_P_/D 4.29 ns (at most 2.507), u_partition_receive.ret_data_q[33]$_DFF_P_/D 4.2 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer14042/Y 308.1 fF (at most 300)
   FAIL  slack        40 of 42 items passed, 445 s
           fail setup/func/slow_1p08V_125C: -0.29177 ns (at least 0), u_counters.match_count[0]$_DFFE_PP0P_/Q to u_counters.match_count[30]$_DFFE_PP0P_/D; 4 of 12920 endpoints miss, by 0.7271 ns in all
           fail setup/shift/slow_1p08V_125C: -0.18942 ns (at least 0), u_apb_slave.hold_wdata[0]$_DFFE_PP_/Q to u_registers.response_rdata[23]$_DFFE_PP_/D; 2 of 12925 endpoints miss, by 0.2616 ns in all
   PASS  lvs          12 of 12 items passed, 796 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  gatesim      24 of 24 items passed, 1194 s
   ERROR faults       6 of 7 items passed, 284 s
           error partition_pin_slowed: the command fails without the fault: make[1]: *** [flow/checks.mk:73: check-flat-timing] Error 1
   OPEN  mutants      1 of 2 items passed, 2022 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL cdm_top_3bin (not signed off): 26 passed; failed: antenna, slack, electrical, faults; open: mutants; not applicable: frozen, rebuilt, record

Causes, read from the reports and the layout:

- The flow's stage after detailed routing read +0.082 ns of setup and hold +0.055 ns on its own
  extraction, and the sign-off read -0.292 ns. Both extract with the same rules; the sign-off's
  parasitics at the slow corner state a capacitance unit of 1.12 pF (0.88 pF at the fast corner).
  Read into the flow's timing, the sign-off's parasitics gave -0.293 ns and the two slews of 4.29 and
  4.20 ns, so the difference is that factor alone. The worst path is the match counter's 32-bit
  increment, whose middle bits drive wires of up to 0.058 pF from the smallest cells.
- The two slews are results of the north pair that cross the die from the north margin to their
  receive registers in the south margin. They were routed over the partitions on Metal4 and Metal5,
  not on TopMetal1, from a driver in the north margin 2.4 mm away.
- The antenna fault is a top wire of about 180 um on Metal4 joined directly to a partition pin on
  Metal4. The partition's abstract gives that pin's gate area on Metal5, the layer on which the gate
  joins inside. The flow's checker follows that layer and found no fault; OpenROAD's checker, which the
  sign-off runs, judges the Metal4 wire against the gate, without the diode that the net has beside
  the pin.
- The fault item fails because its run without the planted fault already fails: the flat timing check
  reads the same setup miss.

The mutant item is the derivative's tool row: 25 of 30 with the same five survivors undecided. The
record check wrote the top's 21 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelve-bin top, this run
   * - cells at synthesis, without buffers and ties
     - 27,945, 26,558 (6,065 registers)
   * - cells over all levels, buffers and ties aside
     - 74,174
   * - die
     - 3,931.68 x 2,808.54 um, 11,042,281 um2
   * - cell area, macros, utilization
     - 679,992 um2, 7,484,101 um2 (four partitions and four SRAMs), 75.0%
   * - setup slack, func and shift, slow corner
     - -0.292 ns, -0.189 ns
   * - hold slack, worst
     - +0.052 ns (fast corner)
   * - clock latency, skew at the top
     - 2.693 ns, 0.892 ns
   * - port skew of ``clk_pix``, slow corner
     - 0.245 ns (at most 0.5)
   * - power under the workload's virus, typical corner
     - 140.0 mW, 103.9 mW of it in macros and partitions
   * - static IR drop of the top's grid, fed at its pins
     - 0.268% (3.22 mV) VDD, 0.260% (3.12 mV) VSS
   * - wire length, vias
     - 5,575,951 um, 343,852
   * - votes per cycle, workload
     - 12

The next layout adds three changes to the flow: the stage after detailed routing sizes the drivers
of nets that break the slew limit and repairs setup in the shift mode too, then reports its timing on
the parasitics scaled as the sign-off scales them; and an antenna stage asks OpenROAD's checker for the
partition pins that fail and gives each a buffer of its own outside the partition's edge, so that the
wire on the pin's layer is a stub. Run ``cdm_top_3bin_02_second_signoff`` gives its result.
