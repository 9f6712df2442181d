Function of the twelve-bin derivative
=====================================

The derivative's sources start from release 1.1's patched RTL, model and testbenches, with the bin
count taken from ``CDM_BINS`` in ``cdm_pkg``. This record gathers the runs that judge them before
layout: the proof against release 1.1 at two bins, both benches at one, two and three bins, the
review's cases (design review, findings D1 and D2), mutants and coverage at three bins, the BIST
fault bench and the four-state run.

Proof against release 1.1
-------------------------

``make line-equivalence`` (commit 81cff7e) synthesizes the new sources at two bins with every
register kept and proves them equal to release 1.1's patched RTL, rebuilt from commit 3088d4e with
its ``eco/rtl.patch``, over the whole top from both resets. It compared 4,351 points (79 outputs and
4,230 SRAM pins of 16 boxes) with about 20,250 registers on each side.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)        29 to 34 s

The target was seen to fail in a scratch clone. With ``ID`` at two bins changed to 0x43444D33 the
checker answered NOT-EQUIVALENT at ``response_rdata[0]`` after 17.5 minutes, and with the saturating
increment changed to add 3 it ran out of its budget after 20 minutes with no answer (exit 2). Both
stopped make, since only a proof passes.

Benches
-------

Both benches pass every run at each bin count (the sign-off command's ``bench`` check, commits
a1c09b1 and 43ff86c; one bin with ``signoff/cdm_voter_1bin.toml`` and ``signoff/cdm_top_1bin.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - One bin
     - Two bins
     - Three bins
     - Limit at three bins
   * - votes per cycle, top workload
     - 4
     - 8
     - 12
     - >= 12
   * - worst catalog field matched
     - 56.2%
     - 68.8%
     - 68.8%
     - >= 36%
   * - records naming a wrong triangle
     - 28.1%
     - 5.6%
     - 5.8%
     - <= 21.4%
   * - dense catalog of 256 not matched
     - 2.7%
     - 2.7%
     - 1.2%
     - <= 6%
   * - worst full list of 256, cycles
     - 156,994
     - 156,993
     - 156,993
     - <= 327,680
   * - retire pass, partition bench, cycles
     - 82
     - 82
     - 82
     - <= 128

At three bins ``retire_cases`` paints maxima in bins 8 to 11 on even and odd columns of rows 64 to
70, so that the row field's top bit is set, and checks the list against the model and each entry's
bin and count against what was painted. ``catalog`` matches a crater of about 40 px (bin 8) with a
catalog in the build's class scale, and must give it no record once the classes are rewritten in
the eight-bin scale (class 5). ``apb_errors`` writes and reads back both halves of six table
entries, one in each partition among them, and expects the half-1 word's bits 31:16 to read 0 and
0x1800 to 0x1FFC to be accepted at three bins and refused with PSLVERR at one and two.

Each new case was seen to fail on a deliberate RTL fault in a scratch copy: the merger writing
release 1.1's 3-bit bin field (112 errors in ``retire_cases``), the half bit dropped from the table
address (``apb_errors``: 0x923f860b read where 0x0000860b was written), the class read as 3 bits
and the class check ignored (both in ``catalog``).

Mutants and coverage
--------------------

.. code-block:: text

   cdm_voter_3bin  coverage  lines 98.658 % (441 of 447), branches 98.065 % (152 of 155)
   cdm_voter_3bin  mutants   all 90 % (27 of 30), control 95 % (19 of 20)
   cdm_top_3bin    coverage  lines 98.912 % (1818 of 1838), branches 98.14 % (686 of 699)
   cdm_top_3bin    mutants   all 80 % (24 of 30), control 85 % (17 of 20)    at 43ff86c

The top's first mutant run left six survivors. Five are the mutations that survive on the base
product's top too, whose proofs the command leaves undecided (``mutants_patience_40``). The sixth,
``u_voter1.u_address.stage1_bank`` inverted, swaps the halves of an APB table read in partition 1
alone, and ``apb_errors`` had drawn its entries from partitions 3 and 2 and four random ones. The
case now takes partitions 0 to 3 in turn for four of its entries.

.. code-block:: text

   cdm_top_3bin    mutants   all 83.333 % (25 of 30), control 85 % (17 of 20)    at e2bf0ea

The second run catches the sixth. The five that remain are the base product's survivors, and the
item stands in ``signoff/pending`` as a fault of the command, as on the base product. They were not
proved on the derivative's sources; on the base product's sources four of them were (release 1.0.1,
``mutant_proofs_01``).

BIST faults and four-state run
------------------------------

``make bist-faults`` at three bins plants four fault kinds in each of the 20 SRAMs, 81 cases with
the fault-free run, and every case named the faulty macro and only it (16 of 16 SRAMs, 65 cases,
at two bins). ``make top-xcheck`` at three bins gave 14,901 pixel-clock and 6,479 APB-clock checks
with 0 unknowns. Neither has yet run on the derivative's final netlists.
