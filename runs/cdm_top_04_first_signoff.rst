First whole sign-off of the top
===============================

The routed top of run 03, with the partition's routed views and its GDS merged in, went through its first
whole sign-off after the partition's own run had passed. Timing, routing, the decks and the levels held up;
most failures were rows of the pending list written before the layout existed.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1745 s
           fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: ...' at (563.99, 2386.34) in cdm_top ...
   OPEN  parasitics   0 of 3 items passed, 344 s
           fail slow_1p08V_125C: 22 of 33709 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
   OPEN  electrical   15 of 19 items passed, 344 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _36625_/A2 3.227 ns (at most 2.507), ...
   OPEN  slack        40 of 42 items passed, 348 s
           fail hold/shift/fast_1p32V_m40C: -0.050109 ns (at least 0), scan_in[8] to u_merger.held[22][9]$_DFFE_PP0P_/SCD
   OPEN  crossings    7 of 8 items passed, 200 s
           fail other/rst_pix_n: rst_pix_n, rst_apb_n: matches no crossing that an earlier entry has not taken
   OPEN  structure    5 of 6 items passed, 46 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   ERROR bench        0 of 1 items passed, 4 s
           error run: the bench does not build: %Error: tb/cdm_top_tb.sv:140:3: Reference to 'top_table' before declaration
   SIGNOFF FAIL cdm_top (not signed off): 2 passed; failed: bench, size, equiv, rtl, placement, macros, grid, routing,
   antenna, lvs, corners, clocks, sdc, constrained, exceptions, levels; open: coverage, mutants, gatesim, structure,
   crossings, power, ir, drc, parasitics, slack, electrical, goals, record

Every check after ``bench`` in the failed list passed its items and failed only on its stale pending row. The
faults of the flow and the configuration, and what was done about each:

* The supply pins where the chip grid taps each rail stood at shares of the die width, off the 5 nm grid.
  They are now placed on a 10 nm step.
* The scan input buffers and their nets were named after the ports, brackets and all, and the netlist and
  parasitics files lost them, so 22 nets went unannotated. Their names are now plain.
* Two wires between the north and south margins cross the partition group in the channel, where no buffer can
  stand, and reached 3.2 ns of slew; the global routes had shown them under the limit. Electrical repair after
  global routing now keeps 60% of the slew limit in hand. Cutting every wire over 1 mm instead drove the
  pieces from the smallest buffers and cost the broadcast to the partitions 0.9 ns of setup, so it was dropped.
* The flow repaired hold only under the functional constraints, which hold the chain inputs constant, and
  three shift paths from ``scan_in[8]`` missed at the fast corner. Hold is now also repaired under the shift
  constraints, after the tree and after global routing.
* A crossing entry for the shift mode matched nothing, since that mode holds both resets released; it was
  removed. Bits 1:0 of ``apb_paddr`` are unread by design and are listed as allowed.
* The bench, and the checks that run it, fail because the top bench does not build; they stand in the
  pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - setup slack, worst of modes and corners
     - +0.388 ns (functional, slow)
   * - hold slack, worst of modes and corners
     - -0.050 ns (shift, fast); +0.031 ns in the functional mode
   * - clock latency, skew at the registers, port skew
     - 2.24 ns, 0.214 ns, 0.100 ns
   * - DRC markers
     - 16, all ``topmetal2_pin_Offgrid``
   * - die, cell area, placed cells
     - 8.32 mm2, 610,384 um2, 33,966
   * - cells at synthesis, all levels
     - 25,952, 58,795
   * - signal wire
     - 3.59 m, none on TopMetal2

The decks ran without the kit's extra rules and without density, and the IR drop and power were not computed,
because the workload could not run. Flat timing across the levels was not run.
