Design review
=============

The plan was reviewed before design work, from the Requirements and the plan alone, by
working concrete cases through it: normal operation, limits, errors and mode changes, and
the budgets. Each finding below is a case that fails under the plan as it then stood. The
plan and the Interface were fixed as the table says. Every high and medium finding names
the testbench run or the layout run that covers it. The bench runs are those of the top
testbench, selected by ``+test=NAME``.

These points were recomputed and held:

* three forwarded words suffice for the in-flight merge,
* the 16-row window gives an exact 3x3 maximum, at the frame's top and bottom rows too,
* a retire pass fits in the blanking,
* both outlines hold their macros, and the partition buses fit the margins' tracks,
* the accumulator read leaves 1.2 to 1.5 ns, and the merge loop takes about 3 ns,
* about 6 mm of clock route gives about 3 ns of insertion.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - After reset only the accumulators were cleared. The offset tables and catalog held
       unknown data, so vote addresses, list writes, ``match_valid`` and ``match_irq``
       went unknown, and random tables gave false matches in silicon.
     - high
     - One sweep clears all 16 SRAMs after reset and after BIST. An all-zero catalog entry
       is empty. Frames and the matcher wait for ``CTRL.ENABLE``, whose reset value is 0.
     - four-state run of ``tb/cdm_top_xcheck_tb.sv``; ``reset_pix``
   * - R2
     - A frame of 500 of 1,024 lines followed by a start mark was never flushed. Rows 54 to
       69 kept its counts, and the next frame reported a crater that was not in its image.
     - high
     - A frame also ends at an early end mark, or at a start mark while open (flagged as
       truncated). Every end runs the flush before a new frame is accepted.
     - ``frame_rules``
   * - R3
     - Centers (100,100), (131,104) and (97,139) key to (25,7), but quantized to 8-pixel
       cells they key to (26,6), so the lookup missed. Whole-cell distances move the ratio
       over about 11 key steps.
     - high
     - Each detection carries a sub-cell position from its 3x3 counts, and the matcher
       probes the keys within the remaining error. Findings L1 and K2 showed that the
       probed window of release 1.0 does not hold that error, and the rules of release 1.1
       hold about 95% of it (M2).
     - ``catalog`` (sub-cell centers, match rate against the model)
   * - R4
     - Ratio 0.790 at 80 degrees and 0.805 at 88 degrees share key (25,7). With one triangle
       per key about 21% of a 256-triangle catalog was lost.
     - high
     - The triangle index is a hash table with bounded linear probing.
     - ``catalog`` (colliding keys, every triangle found)
   * - R5
     - TopMetal2 is horizontal and the taps are on the north and south edges, with no
       vertical power metal in the margins, so the top grid was open. The drop along a
       partition's TopMetal1 pins fell in neither level's share.
     - high
     - Vertical TopMetal1 straps in the west strip, both margins, the vertical channel and
       the east edge, tied by TopMetal2. A partition's IR run is fed only where the top's
       TopMetal2 crosses its pins.
     - IR runs of both levels and the sum for each partition (run cdm_top_06, 10.93 mV of 24)
   * - R6
     - BIST started in mid-frame raised ``BIST_EN`` right after active cycles, and votes
       still in flight overwrote the March data, so a good SRAM failed.
     - medium
     - A start drops the frame, drains the pipelines and aborts the matcher. Each port is
       idle one cycle on each side of a ``BIST_EN`` change, both ports of a macro switch
       together, and the clear sweep starts two cycles after BIST.
     - ``bist``
   * - R7
     - With ``match_ready`` held low the stalled matcher kept the list and catalog, and an
       APB access that waited for them never ended.
     - medium
     - APB accesses to memories that the matcher owns end with PSLVERR, and a command
       aborts the matcher.
     - ``list_match``; ``apb_errors``
   * - R8
     - A 64 x 1,024 frame with a full list left the matcher about 14,250 cycles, and the
       neighbor search alone needs 16,384. Widths up to about 116 always overran.
     - medium
     - The specification derives the narrowest width for a full list. Below it the overrun
       flag is the defined outcome.
     - ``list_match`` (at the narrowest width and just below, once the matcher's cycle
       count is fixed)
   * - R9
     - Reloading a bank of the offset tables takes 256 APB writes, at least 10 us and
       several times that with the crossing, against an 8.9 us frame gap. A frame then
       voted with a mix of old and new offsets.
     - medium
     - Each table word holds two banks. Firmware writes the idle bank, and the active bank
       is sampled at frame start.
     - ``banks``
   * - R10
     - One bin peaking at every even column and the other at every odd column gave 128
       detections in about 64 cycles into a list that takes one write a cycle. At least 58
       were lost and not counted.
     - medium
     - The merger keeps a hit only when no other bin is higher within one column in the
       row, so kept hits are at least two columns apart.
     - ``retire_cases``
   * - R11
     - Cells of 255 at (r, c+2), (r+1, c) and (r+1, c+1) gave two detections under the
       raster-order tie rule.
     - medium
     - None. A maximum is unique only within its 3x3 window, and the Interface and the
       model define the outcome.
     - ``retire_cases``
   * - R12
     - Repeater flops in the margins were planned, but the longest hop (about 3.9 mm, about
       1.0 ns buffered) has about 6.7 ns, while a flop stage costs about 470 scan flops.
     - low
     - One registered hop, with flops at both ends only.
     - top timing after routing (run cdm_top_06, setup +0.498 ns)
   * - R13
     - A full-list match takes about 18,000 cycles of the 36,864 in 32 lines, so the power
       virus kept the matcher busy only half the time.
     - low
     - The workload restarts the match by command as soon as it ends.
     - ``workload``

Findings of the second review
-----------------------------

The rules that the first fixes brought in were reviewed again in the same way, which found
four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The sub-cell row position of a hit in row u needs the counts of row u-1, which the
       previous pass had already cleared.
     - high
     - The pending flag keeps the upper count U(c) with it.
     - ``retire_cases``
   * - S2
     - An early frame end left votes in rows below the flushed ones, and the next frame
       counted on top of them.
     - high
     - Rows above the last line's row are discarded and cleared by writes alone. The flush
       has at most nine passes and seven clears.
     - ``frame_rules``
   * - S3
     - One crater entered the list twice, from two bins whose peaks fell in adjacent rows.
     - medium
     - A hit kept in its row must also beat the hits kept in the rows above and below
       within one column (merger rule 3).
     - ``retire_cases``
   * - S4
     - A reset of one clock domain corrupted an APB transfer that the other domain was
       capturing.
     - medium
     - The address and data stay in holding registers without reset, which load only
       while the handshake is idle.
     - ``reset_pix``; ``reset_apb``; ``reset_both``

Findings of later work
----------------------

The bench's ``catalog`` run found one more case, which an analysis of the reference model on
400 scenes of 16 craters explained. A review of the key change that the analysis proposed
broke it (K1 and K2), so it was not taken, and found one more case in the catalog (L2). L1
and L2 are open, and the RTL was frozen without a change to the matcher.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - Crater fields drawn with sub-cell centers match only 18 to 37% of their craters
       against a catalog built from the true geometry. A perfect rim puts its votes within
       one cell, so the sub-cell position carries no information and a detection is off by
       up to 3 px on each axis. The squared-distance ratio doubles that error, so the ratio
       key lies outside the probed window for 57% of the triangles whose neighbors are
       right. Off-bin rings below a threshold of 24 also displaced true neighbors.
     - high
     - Open. A key of 16 ratio steps by 32 angle steps was proposed and failed its review
       (K1 to K3). The matcher rules of release 1.1 address it in part, with a window that
       holds about 95% of each code's errors but not the error bound (M2, M3).
     - ``catalog`` (figure ``match_rate_pct``)
   * - K1
     - Proposed key, 32 angle steps. With i = (500,500), n1 = (560,500) and n2 = (545,545),
       n2 detected at (542,548) moves fa from 1536 to 1468, so the angle key moves from 24 to
       22 and leaves the probed window, where the present key moves from 12 to 11 and stays.
       Triangles with the right neighbors inside the angle window fall from 97% to 83% in
       dense fields.
     - medium
     - The proposal was not taken.
     - review cases only
   * - K2
     - Proposed key, ratio window. With i = (500,500), n1 = (560,500) and n2 = (500,566),
       i detected at (497,500) moves fr from 1692 to 1862. The proposed key holds it, but at
       64 px sides the typical fr error is 144 to 228 and the worst 415 to 552, against the
       128 that one step on each side guarantees, so the matcher does not probe every key
       within the remaining error as R3's fix states.
     - high
     - Open with L1. The matcher rules of release 1.1 address it in part. Its case passes
       under them, but the window still does not hold the error bound (M2).
     - review cases only
   * - L2
     - A dense catalog of 256 triangles, in fields of 256 craters of radius 8 to 56 px,
       leaves 10.8% of its triangles without a free slot among K to K+3, so they can never
       match. Keys gather in a few angle columns. A home slot of (37 * K) mod 512 in place of
       K cut the loss to 5.8% in the review's model, at no cost in cycles.
     - high
     - Open. The home slot is part of the catalog format that firmware writes, so it
       changes with the key rules of L1. The bench stores only triangles that found a slot
       and checks that each of those is found.
     - ``catalog`` (colliding keys)

The review also recomputed the cases recorded for R3 and R4 under the Matcher rules of the
Interface. They came from a linear side ratio and 16 linear angle steps. Under the
Interface's rules R3's centers key to (20,8) and their quantized copies to (21,8), inside
the probed window, and R4's two triangles still share a key, (25,8).

Review of the matcher rules of release 1.1
------------------------------------------

The matcher rules of release 1.1 (specification, section Matcher rules of release 1.1)
change the matcher's architecture and were reviewed in the same way, with the model of
that section. The codes at 0 and 2047, equal sides, the key range and row 0, the window at
the smallest and largest tolerance, the record fields, runs that wrap past slot 511, an
abort in mid-probe and the worst cases of 157,000 and 261,448 cycles were recomputed and
held. Under the new rules K1's case moves fr by 4 and fa by 68, and K2's case by 91 and 2,
so both pass at 0x80FF. The specification was fixed as the table says. The RTL and the
testbench do not yet hold the rules, so the model and the review's cases are their only
tests.

The RTL, model and testbench of release 1.1 followed. The measured lists showed that the
time bound left out the end entry of each detection, the geometry's 50 cycles and the short
queue between the probe and check units, and the specification's bound was corrected from
157,000 to 157,768 cycles at 0x80FF (specification, section Matcher time of release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - The matcher-time formula left out the slot reads. The model's dense list of seed
       1002 has 5,413 candidates and 41,252 slot reads, and the formula gave at most
       19,156 cycles, while the reads alone take 41,580. A list of 256 with no candidate
       and 51 keys a detection gave 16,708 cycles against at least 52,224 reads.
     - medium
     - The formula gains the term N + R + 72, with R the slot reads of the list. The worst
       cases do not change, since R is at most the candidate bound.
     - ``python3 model/matcher_keys.py`` (cycles of the dense lists, worst cases)
   * - M2
     - Craters at (307,302), (339,296) and (328,328) of bin 0, detected within 3 px at
       (308,300), (340,299) and (331,331), move fr from 1995 to 1698 and the ratio row from
       30 to 21. No ``TOLERANCE`` setting gives a record, because 255 is the largest ratio
       tolerance. Only 88.6% of the right-neighbor triangles of the dense fields have both
       codes within 0x80FF, so the window does not hold the remaining error as the fixes
       of R3 and L1 state.
     - medium
     - The specification states the coverage reached, about 95% of each code's errors and
       88.6% of the dense-field triangles for both codes, and that the window does not hold
       the error bound. Open, because a wider ratio tolerance would need a wider
       ``TOLERANCE`` field, and at 319 to 511 the model's worst bench field stays at 37.5%,
       where 9 of its 10 unmatched craters have a wrong neighbor.
     - ``python3 model/matcher_keys.py`` (shares within the tolerance, ratio tolerances
       up to 511); the case, review cases only
   * - M3
     - Near-isosceles triangles can find their neighbors swapped. In bench field 38 the
       detection at (28,68) has n1 = (28,108) of bin 0 and n2 = (20,28) of bin 2, and the
       catalog has B = (23,25) of class 2 and C = (25,110) of class 0. fr is 2008 against
       2004 and fa 39 against 9, within the tolerance, but the class check rejects the
       triangle. This loses 13 of 545 detections in the bench fields and 16 of 671 in the
       dense fields, as under release 1.0.
     - medium
     - When fr_slot >= 2047 - TR, a candidate also passes with the classes of B and C
       compared with the bins of n2 and n1.
     - ``python3 model/matcher_keys.py`` (the case of bench field 38, swapped neighbors)
   * - M4
     - The placement rule allowed one move, but the stated losses of 1.5% on average and
       3.1% at most came from chains of moves. With one move the dense catalogs lose 10, 5,
       3 and 3 triangles (2.1%) against 8, 3, 1 and 3. Key 472 of seed 1002 holds six
       triangles against the stated four at most, and keys 505, 422 and 256 of seed 1001
       put 10 triangles on slots 253 to 259, so 3 are lost. Without mod 512 the runs of
       keys 83, 166 and 249 reach slot 512, which is ``TRI_HI`` slot 0 for a ``TRI_LO``
       write and crater entry 0 for a ``TRI_HI`` write.
     - low
     - Firmware places a triangle through a chain of moves within each triangle's own four
       slots, mod 512. A triangle that no chain places is not stored, in favor of those
       written before it. The figures of triangles per key replace the limit of four.
     - ``python3 model/matcher_keys.py`` (dense catalog losses, triangles per key)
   * - M5
     - The change was stated to touch only the geometry, probe and check units, but ``ID``
       changes to 0x43444D32 with the Interface's register table, and the nearest-candidate
       rule needs a 10-bit distance and an end-of-detection mark on the 59-bit candidate bus
       between the probe and check units.
     - low
     - Both are listed among the changed parts. No memory, port, pin or partition changes.
     - review cases only

Review of the twelve-bin derivative
-----------------------------------

The derivative's plan was reviewed once from the Requirements, the plan and the base
product's specification, Interface, RTL and run records, working cases of ordinary
operation, limits and mode changes, and the budgets. These points were recomputed and held:
radii up to 56 pixels keep the 16-row window, the retire schedule and the flush; a retire
pass of 82 cycles fits the blanking, and the merger still writes at most one entry a cycle;
the table read leaves about 2.9 ns in P1; bit 8 of the list entry and a bit of the crater
class field are free; 768 table words fit the table window; the margins hold both buses;
insertion should stay near 3.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - With three bins the RTL elaborated but the merger tree passed only bins 0 to 7
       upward and its last level ran no iteration, so no detection was written. The list
       entry grew to 33 bits and lost the row's top bit, the matcher read the bin as 3
       bits (bin 9 as 4), and ``ID`` was unchanged, so firmware loaded an 8-bin catalog
       and a 40-pixel crater (class 5 there, bin 8 here) failed the class check. Every fix
       edits frozen RTL that release 1.1's patches also patch, so release 1.0.1's DEF and
       the ECO would no longer rebuild.
     - high
     - The derivative starts a new source line from release 1.1's patched sources, with
       every width derived from the bin count, a merger tree for any count, ``ID`` by bin
       count and elaboration stopped outside 1 to 3. Releases 1.0, 1.0.1 and 1.1 rebuild
       from their own commits.
     - ``make line-equivalence`` (the new sources at two bins against release 1.1's
       RTL); the top testbench at twelve bins (maxima in bins 8 to 11 on even and odd
       columns, the list's bin and row fields, the class check); release 1.1's
       ``make signoff`` from its own commit
   * - D2
     - Two 64 x 64 tables a partition would give 24 SRAMs, but the status and
       ``bist_fail`` give one bit to each accumulator and one to the table, so four SRAMs
       would have no fail bit and the fault bench could name at most 20.
     - medium
     - One RM_IHPSG13_1P_256x48 a partition (70,850 um2 against 100,978, about 2.9 ns
       left in P1), 20 SRAMs, every width from that count.
     - BIST fault benches on the RTL and the final netlists, 20 of 20 SRAMs named (runs
       ``cdm_3bin_function_01`` and ``cdm_top_3bin_02_second_signoff``)
   * - D3
     - The base top reached 0.50% only by widening TopMetal2 to 68% density. With half as
       much again partition power over a taller outline, the top grid scales to about
       0.79% against a 0.7% share, with 2% of TopMetal2 density left, 30 um channels and
       fixed taps.
     - high
     - The shares are set from the measured drops, 1.0% for the top grid and 0.6% for a
       partition (0.033% measured in the base), and the top's TopMetal1 straps are widened
       where routing allows. The sum stays within 24 mV at 1.25 times the virus power.
     - IR at the derivative's first placement with the partitions' virus currents; the
       sign-off ``ir`` check at both levels and the summed drop on the routed derivative
       (top grid 0.268%, partition 0.038%, sum 4.29 mV at 1.25 times the power; runs
       ``cdm_voter_3bin_01_first_signoff`` and ``cdm_top_3bin_02_second_signoff``)
