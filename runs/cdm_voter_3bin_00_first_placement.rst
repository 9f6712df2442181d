First placement of the twelve-bin partition
===========================================

The partition at ``CDM_BINS=3`` synthesized to 12,336 cells, 11,904 of them without buffers and ties,
with 5,130 registers and 318,885 um2 of cells, against the 24,000 cells of the plan. Its three
accumulators and the 256 x 48 offset table add 522,800 um2. The floorplan script sized the core from that
area with the scan flops counted, at 52% and 1.5:1, to 1,625.76 x 1,084.86 um (die 1,635.36 x
1,099.98 um), close to the plan's 1,640 x 1,090 um because the macros dominate.

.. code-block:: text

   cells 393382 um2, macros 522800 um2, core 1625.76 x 1084.86 um, die 1635.36 x 1099.98 um
   g_bin\[0\].u_accumulate.u_memory.u_macro MX at 4.88 7.56
   g_bin\[1\].u_accumulate.u_memory.u_macro MX at 944.72 7.56
   g_bin\[2\].u_accumulate.u_memory.u_macro R0 at 4.88 869.40
   u_address.u_table.g_256x48.u_macro MX at 519.78 487.62
   262 pins from 721.92 um at a 3.36 um step

Bins 0 and 1 stand in the two south corners with their pins facing north, bin 2 in the northwest corner
facing south, and the table between the rows facing north. The 262 pins run along the north edge east
of bin 2 and its keep-out. The placer put the address and retire logic between the table and the pins and
left the band between bin 2 and bin 0 on the west side nearly empty.

After detailed placement, with ideal clocks, the worst setup path is an accumulator read into its capture
flop, as in the base partition. The two chains hold 2,565 flops each. The floorplan check, the
equivalence of the stitched netlist with the RTL and the early sign-off run all pass.

.. code-block:: text

   6.921   data arrival time  (g_bin[1].u_accumulate.u_memory.u_macro B_DOUT -> read_data[8])
   1.186   slack (MET)
   pass: chain 0: 2565 flops from scan_in[0] to scan_out[0]
   pass: chain 1: 2565 flops from scan_in[1] to scan_out[1]
   0 checks failed
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PARTIAL cdm_voter_3bin (not signed off): 4 passed; not applicable: placement

The clock tree stage repeats the base partition's arrangement: registers from 1.526 to 1.612 ns and the
SRAMs 0.30 to 0.49 ns ahead of them at the slow corner, so the partition spans 0.49 ns from its first
SRAM clock pin to its last register, as the base partition did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base partition (run 00)
     - Twelve-bin partition
   * - cells at synthesis
     - 8,857
     - 12,336
   * - registers
     - 3,622
     - 5,130
   * - utilization after detailed placement
     - 53.2%
     - 53%
   * - setup slack, slow corner, ideal clocks
     - +1.200 ns
     - +1.186 ns
   * - setup and hold after the clock tree
     -
     - +1.319 ns, +0.100 ns

Hold at placement, with ideal clocks, misses by up to 0.72 ns at the SRAM inputs, which the clock tree's
SRAM lead and hold repair close as in the base partition. The static drop at placement under the
virus's activity, fed where the top's straps cross the partition's pins, is 0.66 mV on VDD and 0.48 mV
on VSS with the clock tree, at 23.3 mW (typical corner, wires estimated from the placement). The scan
shift check did not run, because its testbench still declares the two-bin port widths.
