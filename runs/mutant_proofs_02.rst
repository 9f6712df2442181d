Proofs of the derivative's surviving mutants
============================================

The derivative's top bench catches 25 of the 30 mutants that the sign-off command draws for
``cdm_top_3bin``, against a bar of 26. The command's own proof, which runs under a CPU limit of
20 s, leaves all five survivors undecided. They are the five mutations that survived on the base
product, under the numbers of this draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Base product
   * - 6
     - ``u_partition_receive.ret_pair_q`` never reset
     - 5
   * - 7
     - ``u_matcher.u_check.entry_valid`` never reset
     - 6
   * - 9
     - the merger's test of ``below_left`` against ``above_left`` with its terms for an absent or
       distant entry stuck at 0
     - 8
   * - 15
     - ``u_registers.match_abort`` never reset
     - 15
   * - 23
     - ``u_voter3.u_reset.stage2``, the second stage of a partition's reset synchronizer, never
       reset
     - 24

``make mutant-proofs`` is back for this source line. Its patches are rebased onto today's
``rtl/``, on the lines and logic that the draw names (``mutants.csv`` of the sign-off run), and
every region is read at the bin count of the top's design description (``CDM_BINS=3``). The
controls are mutants of the same draw that the bench catches: 24 (bit 2 of bin 5's count in
column 0 of the merger's column maxima, test ``banks``), 93 (``check_tag.first || passed`` stuck
at 1, test ``workload``) and 101 (``list_hit`` stuck at 0, test ``workload``). The trace of
mutant 24 through the draw's netlist gave its place: the inverted bit feeds the second input of
the multiplexer of level 0, node 2, so it changes bin 5's count only where bin 5 wins.

Equivalence proofs from reset
-----------------------------

The regions are those of release 1.0.1 (``mutant_proofs_01``), with the square root unit added to
the matcher region and the wrappers at the package's widths. Each region is also compared with
itself, which must prove equal, and with a caught mutant, which must differ. Made at commit
ae4990f with ``make mutant-proofs THREADS=4`` from an empty build folder in 74 s (79 s at 6df2961):

.. code-block:: text

   unmutated                                  receive   proved equal       0 s  expected
   cdm_top_3bin_ret_pair_unreset              receive   proved equal       1 s  expected
   cdm_top_3bin_merger_tree_count             receive   not equal         19 s  expected
   unmutated                                  check     proved equal       0 s  expected
   cdm_top_3bin_entry_valid_unreset           check     proved equal       1 s  expected
   cdm_top_3bin_check_passed_first_high       check     not equal          0 s  expected
   unmutated                                  merger    proved equal       0 s  expected
   cdm_top_3bin_merger_below_left             merger    proved equal      25 s  expected
   cdm_top_3bin_merger_tree_count             merger    not equal         11 s  expected
   unmutated                                  matcher   proved equal       1 s  expected
   cdm_top_3bin_match_abort_unreset           matcher   proved equal       6 s  expected
   cdm_top_3bin_list_hit_low                  matcher   not equal          2 s  expected

Survivor 15 is proved with ``scan_mode`` held low, as on the base product. The limits of that
proof in ``mutant_proofs_01`` hold unchanged.

The target was seen to fail on bad input at commits b54c9a3 and 6df2961, each time with a non-zero
exit:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - the patch of survivor 7 replaced by that of mutant 93
     - ``cdm_top_3bin_entry_valid_unreset  check  not equal  1 s  FAIL, expected proved equal``
   * - a budget of 3 s for the merger region
     - ``undecided, exit 2``, ``FAIL`` on both of its mutants
   * - an overall limit of 5 s
     - ``mutant proofs stopped or failed before their outcomes were complete``
   * - the patch of survivor 15 removed, with its outcome left from the run before
     - ``mutant proofs lack tests/cases/mutants/cdm_top_3bin_match_abort_unreset.patch``

The last case first passed, because the outcome of the earlier run stood for the lost patch. The
target now checks that every patch and region file exists before it reads any outcome.

CI runs the target after the proof against release 1.1. From an empty build folder the step took
103 s with its four threads held to one core.

Bounded proof of survivor 23
----------------------------

The mutated stage keeps its old value from the assertion of the partition's reset until the next
rising edge of ``clk_pix``, so the partition runs one more edge before its registers are cleared.
That edge can write an SRAM word, load registers without a reset, and drive the partition's
outputs, while the top's own synchronizer, which is not mutated, already holds every top register
in reset. The SRAMs keep their contents through the reset until the clear sweep, which starts when
the partition leaves reset and takes 512 cycles.

A check of the partition alone, with its SRAMs as boxes compared at their pins, was run once by
hand with the equivalence checker's reset mode. It found the difference at the address pins of the
offset table in the first frame after the reset, so no region that stops at the SRAM pins can mask
the mutation. ``make mutant-reset-proof`` therefore runs a bounded proof in SymbiYosys with the
SRAMs as pin models whose contents start at any value, and with the clock gate cell as a latch
and a gate. Two partitions, the design's and the patched one, take one synchronized reset and
the same free inputs, each from its own start state, which covers every state that the design can
reach before the reset and the case of a reset asserted while the clock is stopped. The reset is
held for its minimum of 16 cycles. The outputs of both partitions must be equal from the second
step of the reset on, two steps to a clock cycle.

The same miter is checked twice more. Compared from the first step, it must find the mutation's
difference, which shows that the miter sees the mutated stage. With mutant 3 of the draw in place of
survivor 23 (bit 4 of the next sweep address stuck at 1, caught by the bench's ``workload`` run),
the sweep visits half of the addresses and ends 256 cycles early, and the bound must find that.

The first run, at commit e9f35f2 with a bound of 1,100 steps (550 cycles) and the three checks side
by side on three cores, was stopped after 101 minutes:

.. code-block:: text

   cdm_top_3bin_reset_stage2_unreset          partition undecided, exit 1  6086 s  FAIL, expected bounded equal
   cdm_top_3bin_reset_stage2_first_edge       partition not equal          5 s  expected
   cdm_top_3bin_sweep_address_high            partition not equal       1978 s  expected

The bounded check passed every step up to 1,068 in 88 minutes and then had no answer for step 1,069
after 13 minutes, as a second run of the same check by hand had none after 12. The shortened sweep
differs at step 553, where its partition goes idle, so the full sweep ends at step 1,065 and step
1,069 is the first in which a vote or a pass can read a swept word. Each solver call before it took
about 9 s. The bound is now 1,069 steps (534 cycles, two past the sweep), so that the target asks for
the steps that were proved. At that bound the target was then run again as a whole
(``make mutant-reset-proof THREADS=4``, commit ae4990f's target, build folder of its own, on four
cores shared with layout runs):

.. code-block:: text

   cdm_top_3bin_reset_stage2_unreset          partition bounded equal   7236 s  expected
   cdm_top_3bin_reset_stage2_first_edge       partition not equal          6 s  expected
   cdm_top_3bin_sweep_address_high            partition not equal       2062 s  expected

What stays unproved
-------------------

Survivor 23 is proved for 534 cycles from the assertion of the reset, which end two cycles after
the clear sweep, and not beyond. After the bound the two partitions could still differ in state that
no output has shown yet, and that part is argued. By the end of the sweep every SRAM word holds the
same value in both, since the sweep writes each address, and every register with a reset has
followed the same values. The registers without a reset are the SRAM read data, the table word,
the retire unit's stored upper row (``stored_upper``, 3,024 bits) and its hold registers. The stored
row reaches the outputs only through a hit, which needs a pending flag that the reset clears, and
the others are loaded on every access before they are read.

The proof also rests on the pin models of the SRAMs, which give written data back at the next read
and hold read data between reads, as the kit's behavioral models do. It holds ``scan_mode`` low.
With ``scan_mode`` high the reset bypasses the synchronizer, and by the time ``scan_mode`` may fall
both stages hold 1 in either design.

No bench case can tell survivor 23 apart. From the assertion of the reset until the top leaves it,
every top port holds its reset value, and the partition's outputs reach only top registers that are
held in reset or that load again in every cycle (Interface, section Resets). The partition leaves
reset two edges after the top, with the same register values in either design, and every SRAM word
that the extra edge could write is cleared by the sweep before it can be read. The bench catches
25 of 30, and the pending row stays a tool row.
