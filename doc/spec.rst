Fredericia-CDM specification
============================

Fredericia-CDM finds crater rims in an edge-filtered camera image, votes for their centers
over eight radius bins, keeps the best radius for each center and matches triangles of
craters against a catalog. It is built in IHP SG13G2 for a 115 MHz pixel clock as a top
level, ``cdm_top``, with four instances of one hardened partition, ``cdm_voter``.

Ports, registers and the bit-exact rules are given in the Interface, which this
specification does not repeat.

Data flow
---------

The edge filter delivers one pixel per ``clk_pix`` cycle during the active part of a line,
with no backpressure, and nothing during at least 128 blanking cycles. The top registers
each pixel at the west pins, counts its column and line, and broadcasts it to the four
partitions. Partition p owns radius bins 2p and 2p+1, so the design applies up to eight
votes a cycle.

In a partition the gradient direction addresses the offset table, which gives each bin's
center offset. Each bin votes into its own accumulator, a window of 16 center rows of 128
cells of 8 x 8 pixels (Interface, section Votes and the accumulator window). Every eighth
line, in the blanking, a retire pass reads the two oldest rows, finds the 3x3 maxima over
the threshold and clears the finished row (Interface, section Retire pass). The partitions
run the pass in lock step and send their results to the merger at the top, which keeps the
best bin for each center and writes the detection list (Interface, section Merger).

When a frame's flush ends, the matcher forms a triangle from each detection and its two
nearest neighbors, looks it up in the catalog and streams match records to the east port
(Interface, section Matcher).

Memories
--------

Every SRAM is an IHP macro behind one of the wrappers ``cdm_sram_1p`` and ``cdm_sram_2p``,
with its delay inputs tied high as its datasheet asks.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
   * - accumulator
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 2 per partition
   * - offset table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1 per partition
   * - detection list
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
   * - triangle index (``TRI_LO``, ``TRI_HI``)
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 2
   * - crater table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1

That is 12 SRAMs in the partitions and 4 at the top. Memory BIST is RTL, with one March C-
controller in each partition and one at the top, driving the macros' own test ports
(Interface, section Memory BIST).

Partition pipeline
------------------

The partition takes one pixel a cycle and never stalls. Each bin reads one accumulator word
on port A and writes one on port B in every cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - pixel, x and y registered at the partition pins
   * - P1
     - offset table read
   * - P2
     - table word registered; vote center and window check for each bin
   * - P3
     - read address in the flop in front of port A; in-flight hit flags
   * - P4
     - port A access, captured with no logic in front of the flop
   * - P5
     - merge with the in-flight words, saturating increment
   * - P6
     - port B write

A read sees a write only when the write was sampled at an earlier clock edge. A vote
samples its read at the end of P3 and its write at the end of P6, so the three votes ahead
of it can still hold newer copies of its word. P5 therefore takes the newest of three
forwarded words, selected by hit flags that P3 and P4 compute, and increments one byte with
saturation at 255. The path from the P5 result back into the next P5 is the one-cycle loop
that sets the partition's timing.

The cycle budget is taken at the slow corner (1.08 V, 125 C) with the 5% derate and the
250 ps setup uncertainty, which leave 8.445 ns of the 8.695 ns period.

.. list-table::
   :header-rows: 1

   * - Path
     - Delay
     - Left of 8.445 ns
   * - offset table, clock to output (5.15 ns derated)
     - 5.41 ns
     - 3.0 ns
   * - accumulator port A, clock to output (6.56 ns derated)
     - 6.89 ns
     - 1.56 ns
   * - P5 merge and increment loop
     - about 3 ns
     - about 5.4 ns
   * - longest top-to-partition bus hop, buffered
     - about 1 ns
     - about 7.4 ns

The accumulator read leaves 1.2 to 1.5 ns once the capture flop's setup and the skew
between the macro's clock pin and that flop are taken off. For that reason no logic may sit
between an accumulator output and its capture flop.

Retire schedule
---------------

A pixel of line group g (lines 8g to 8g+7) votes with dy from -56 to 56, so its centers lie
in rows (8g - 56) >> 3 = g-7 to (8g + 7 + 56) >> 3 = g+7. Row g-7 therefore takes its last
vote in group g. The 16-row window holds those 15 rows and one more, which lets the pass
form an exact 3x3 maximum in two steps with no third row stored. The pass at the end of
group g clears row g-8, whose window slot is taken by row g+8 from the first line of group
g+1. The pass and its clear must therefore end within the blanking.

The pass reads rows u = g-8 and l = g-7, one word of four counters a cycle, so its 64 reads
advance two columns a cycle. Port B clears each word of row u after its read. The budget is
counted from the arrival of the group's last pixel at the partition pins. The pass command
arrives with it or one cycle later, within the drain.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - drain of the last pixel, P0 to P6
     - 7
   * - 64 reads of rows u and l
     - 64
   * - last access, compare, result register and clear write
     - 6
   * - busy after the last pixel
     - 77
   * - blanking before the next pixel
     - 128
   * - margin
     - 51

A pixel that arrives while a pass still runs is dropped and flagged (Interface, section
Pixel input).

Frame end and flush
-------------------

At the end of a frame the flush runs the remaining passes back to back and then clears the
rows below the last line by writes alone (Interface, section Flush). With G the last line's
row, it runs min(G+2, 9) passes and min(G+7, (H-1) >> 3) - G clears. The worst case has nine
passes and seven clears, which an early end mark on a tall frame gives (500 of 1,024 lines
has G = 62, passes for l = 55 to 63 and clears of rows 63 to 69).

The next frame may start 1,024 cycles after the last pixel, and it is only accepted when
the flush has ended. A command and the partitions' busy flag each cross two registers
between the top and a partition, so four cycles pass between the end of one command and
the start of the next.

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Cycles each
     - Cycles
   * - command latency and drain before the first pass
     - 1
     - 8
     - 8
   * - pass
     - 9
     - 70
     - 630
   * - turnaround between commands
     - 15
     - 4
     - 60
   * - row clear, 32 writes and the write latency
     - 7
     - 34
     - 238
   * - last busy flag seen at the top
     - 1
     - 2
     - 2
   * - flush, worst case
     -
     -
     - 938
   * - frame gap
     -
     -
     - 1,024
   * - margin
     -
     -
     - 86

The pass, clear and turnaround lengths in these two tables are budgets that the RTL must
not exceed. The merger writes the detections of a row while the next pass runs, at most 64 of them in
the pass's 74 cycles, so it never holds up the flush.

Matcher time
------------

A full list must be matched before the next frame's first emitting pass, which aborts the
matcher and sets ``MATCH_OVERRUN``. This section derives the narrowest frame width at which
that always holds, for a stream of frames of one size with at least 72 lines.

Time available
~~~~~~~~~~~~~~

The matcher starts when the flush ends, F cycles after the last pixel. The next frame
starts at least 1,024 cycles after that pixel, and a line takes W + 128 cycles. The first
pass with an upper row is the one at the end of group 8, after the last pixel of line 71.
The matcher therefore has

.. code-block:: text

   A(W) = (1,024 - F) + 71 * (W + 128) + W  >=  72 * W + 9,088

cycles, where the bound drops the term 1,024 - F (86 cycles at the flush budget above).

===========  ===============
Width W      A(W), cycles
===========  ===============
64           13,696
128          18,304
256          27,520
512          45,952
1,024        82,816
===========  ===============

Work for a full list
~~~~~~~~~~~~~~~~~~~~

For N detections the matcher streams the list once for each batch of four, in
B = ceil(N/4) passes of N + 4 reads. For each detection it then spends 50 cycles on the
triangle (two multiplications and two divisions, a few bits a cycle) and probes at most
nine keys of four slots. The nine keys form three runs of three consecutive keys, 16 apart,
and the probes of one run read six distinct slots, each of which holds one key. A detection
therefore has at most 36 slot reads and at most 18 candidates, and each candidate takes
three crater-table reads and sends at most one record.

The slot reads of one batch overlap the list stream of the next, so the matcher is bound
either by that stream or by the candidate checks. Counted from the start command to
``MATCH_DONE``, with H candidates in all, M = N - 4(B - 1) detections in the last batch and
H_last candidates among them, the worst case is

.. code-block:: text

   T(N) = max( N + 3 * H + 70,  B * (N + 4) + 3 * H_last + 66 )

With every slot occupied and every candidate passing, H = 18N and H_last = 18M, and a full
list of 256 takes T(256) = max(14,150, 16,922) = 16,922 cycles. The figure assumes that
``match_ready`` stays high; a stalled east port stretches the match without limit.

Narrowest width
~~~~~~~~~~~~~~~

A full list always finishes when T(256) <= A(W), which gives

.. code-block:: text

   W_min = ceil( (16,922 - 9,088) / 72 ) = 109

Below 109 pixels a full list may not finish, and the overrun flag is then the defined
outcome; the bound leaves out the flush's margin, so widths just below it can still finish. A full list needs at least seven
cell columns, since detections are at least two cells apart in both directions, so no frame
narrower than 49 pixels fills the list. At full width the matcher has 82,816 cycles, about
4.9 times its worst case.

Matcher rules of release 1.1
----------------------------

Release 1.0 matches 18 to 37% of a field's craters and loses triangles of a dense catalog
(Design review, section Findings of later work, L1 and L2). The rules below replace steps
2 to 6 of the Matcher rules of the Interface, its triangle index slot, its match record
and the value of ``ID`` in its register table for release 1.1. The neighbor search, the
crater table and the memory ownership stay as they are. The matcher's geometry, probe and
check units change, a square root unit is added, and the candidate bus between the probe
and check units changes as the section Candidate bus gives. No memory, port, pin or
partition changes with them. The RTL, the reference model and the testbench of release
1.1 are the sources of release 1.0.1 with the patches of ``eco/`` applied.

Codes
~~~~~

The fine side ratio becomes a ratio of distances instead of squared distances, which
halves the effect of a position error:

.. code-block:: text

   fr = min(2047, isqrt(floor(2^22 * d1 / d2)))

which equals floor(2048 * sqrt(d1 / d2)). fr is 2047 when d2 is 0, and fa keeps its
definition. The ratio divider gives 23 quotient bits instead of 12, and an integer square
root of 11 steps follows. That path takes about 36 cycles beside the four products and the
angle division, so a triangle still takes 50 cycles.

Key
~~~

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
     - Value
   * - 8:4
     - ratio row
     - max(0, (fr >> 5) - 32)
   * - 3:0
     - angle column
     - fa >> 7

Rows are 32 ratio codes wide from a ratio of 0.5 up, where 97% of the triangles of the
model's dense catalogs lie. Every lower ratio shares row 0.

Error bound and window
~~~~~~~~~~~~~~~~~~~~~~

A perfect rim puts its votes within one cell, so a detection can be off by up to 4 px on
each axis and a side by up to 11.3 px. To first order, with rho = s1 / s2,

.. code-block:: text

   |dfr|  <=  2048 * (|ds1| + rho * |ds2|) / s2

which reaches 724 for equal sides of 64 px. No window of affordable size holds that bound.
The axis errors are independent and close to uniform, with a standard deviation of 2.3 px,
so a side's error has one of 3.3 px and fr one of about 2048 * 3.3 * sqrt(1 + rho^2) / s2,
which is 142 at s2 = 64 px and rho = 0.9. Over the triangles with the right neighbors in
40 of the model's bench fields, the error of fr is 78 at the median, 237 at 95% and 323 at 99%
(123, 377 and 564 for the code of release 1.0), and that of fa is 31, 123 and 180. In its
dense fields they are 85, 254 and 392 for fr and 33, 147 and 203 for fa.

The probed window is therefore the tolerance itself. With TR = ``TOLERANCE.RATIO`` and
TA = ``TOLERANCE.ANGLE``, the matcher probes the keys of rows row(max(0, fr - TR)) to
row(min(2047, fr + TR)) and columns max(0, fa - TA) >> 7 to min(2047, fa + TA) >> 7,
rows in ascending order and columns in ascending order within a row. Every stored triangle
that can pass the tolerance check is probed, but the window does not hold the error bound.
A tolerance of 255 for the ratio and 128 for the angle (``TOLERANCE`` = 0x80FF) holds
about 95% of the errors of each code: 96.4% of the ratio errors and 95.4% of the angle
errors in the bench fields, and 95.1% and 92.8% in the dense fields. Both codes fall
inside it for 92.0% of the triangles with the right neighbors in the bench fields and for
88.6% in the dense fields.

A triangle whose fr error exceeds 255, the largest ratio tolerance that the register holds,
misses at every setting. Craters at (307,302), (339,296) and (328,328), all of bin 0,
detected at (308,300), (340,299) and (331,331), each within 3 px, move fr from 1995 to
1698 and the ratio row from 30 to 21, so no setting gives the detection at (308,300) a
record.

A wider ratio tolerance would need a wider field in ``TOLERANCE``, and it does not raise
the worst bench field. The model gives these figures with the angle tolerance at 128:

.. list-table::
   :header-rows: 1

   * - Ratio tolerance
     - Worst field
     - Eight fields
     - Wrong records
     - Worst list of 256, cycles
   * - 255
     - 37.5%
     - 65.6%
     - 16.0%
     - 157,768
   * - 319
     - 37.5%
     - 69.5%
     - 16.0%
     - 194,632
   * - 383
     - 37.5%
     - 68.8%
     - 17.0%
     - 231,496
   * - 447
     - 37.5%
     - 69.5%
     - 16.8%
     - 268,360
   * - 511
     - 37.5%
     - 69.5%
     - 17.6%
     - 296,008

In the worst field, 9 of the 10 craters left unmatched at 511 have a wrong neighbor,
because four of its 20 detections belong to no crater. The tenth has the right neighbors
and codes within the tolerance. ``TOLERANCE`` therefore keeps its fields, and the bound
stays open.

Slots and records
~~~~~~~~~~~~~~~~~

Key K has its home slot at h(K) = (37 * K) mod 512. For each probed key the four slots
(h(K) + p) mod 512, p = 0 to 3, are read, and an invalid slot no longer ends the key.
Because 37 is odd, h permutes the keys. It spreads adjacent keys over the index, and a
crowded angle column no longer fills the runs of its neighbors. A valid slot whose key
equals K is a candidate, which passes as in step 5 of the Matcher rules.

A position error can reverse the order of two nearly equal distances, so the detection's
n1 and n2 are the catalog's C and B. When fr_slot >= 2047 - TR, a candidate therefore
also passes with the classes of B and C compared with the bins of n2 and n1 in that order.
Without that rule, 13 of the 545 detections of 40 bench fields whose neighbors are right
in either order, and 16 of 671 in the dense fields, are lost to the class check alone.

Only the passing candidate with the smallest abs(fr - fr_slot) + 2 * abs(fa - fa_slot)
sends a record, the first found on a tie, after the last probe of its detection. The angle
difference counts twice because the angle code's error is about half the ratio code's. A
detection therefore sends at most one record, and records leave in detection order. An
abort drops the record held for the detection in progress, and records already in the east
FIFO are still delivered.

Candidate bus
~~~~~~~~~~~~~

The probe unit writes one entry into its six-entry queue for each candidate, and one for
the last slot read of every detection, whether or not that read is a candidate. That entry
carries the last mark, so the check unit learns the end of a detection that found nothing
in its last slot. An entry that is not a candidate pops in one cycle and makes no crater
reads. A credit of the east FIFO is reserved when the last entry of a detection pops, and
only a sent record takes one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71:64
     - detection index i
   * - 63:55
     - crater A
   * - 54:46
     - crater B
   * - 45:37
     - crater C
   * - 36:28
     - slot s
   * - 27:25
     - abs(fr - fr_slot) >> 5
   * - 24:22
     - abs(fa - fa_slot) >> 5
   * - 21:12
     - distance abs(fr - fr_slot) + 2 * abs(fa - fa_slot)
   * - 11
     - swapped classes allowed, fr_slot >= 2047 - TR
   * - 10
     - last entry of the detection
   * - 9
     - candidate
   * - 8:0
     - bins of i, n1 and n2

The check unit compares the classes of A, B and C in both orders over the same three crater
reads, and the swapped order counts only with bit 11 set.

Catalog format
~~~~~~~~~~~~~~

The triangle index slot, the firmware's placement of triangles, the match record and the
value of ``ID`` of release 1.1 are given in the Interface, section Matcher of release 1.1.

Matcher time of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A detection probes at most G = (ceil(2 * TR / 32) + 1) * (ceil(2 * TA / 128) + 1) keys of
four slots, and every slot read can give one candidate. Release 1.0's 144 slot reads of a
batch hide behind the next list stream, but at 0x80FF a batch can need 816 reads against
260 cycles of stream. The probe unit's queue holds six entries, so slot reads and crater
reads overlap within a detection and not across a list. With R_k slot reads and H_k
candidates of detection k, and H_last the candidates of the last batch, a list takes at
most

.. code-block:: text

   C_k  = max( R_k + 2,  3 * H_k + 3,  52 )
   T(N) = max( N + 72 + sum of C_k,  B * (N + 4) + 3 * H_last + 68 )

cycles. A detection's end entry takes one cycle of the check unit beyond its crater reads,
and the geometry unit needs about 50 cycles a detection however little it probes. The
testbench holds every list that it times to this bound: the worst list of 256 at 0x80FF
took 156,993 cycles, the same list with no candidate 52,545 against 53,064, a dense list
42,496 against 43,358, and 64 leaned corners whose angle windows end just below a column
13,184 against 13,320.

.. list-table::
   :header-rows: 1

   * - Rules
     - ``TOLERANCE``
     - Keys
     - Candidates per detection
     - T(256), cycles
     - Smallest square frame
   * - release 1.0
     - any
     - 9
     - 18
     - 16,922
     - 81 x 81
   * - release 1.1
     - 0x80FF
     - 17 x 3
     - 204
     - 157,768
     - 339 x 339
   * - release 1.1
     - 0xFFFF
     - 17 x 5
     - 340
     - 262,216
     - 453 x 453

A full list at any tolerance thus ends within the 327,680 cycles of a 512 x 512 frame with
its blanking. The last column gives the smallest square frame whose lines, with their
blanking, last at least T(256). At 0xFFFF the 85 keys cover at most 268 distinct slots, so
the bound of 340 candidates is not reached. With frames back to back, however, the section
Narrowest width gives W_min = ceil((157,768 - 9,088) / 72) = 2,065 at 0x80FF, so a
worst-case catalog can overrun at every width. The dense lists of 256 in the model take
42,136 to 43,300 cycles, set by their slot reads, which fit back-to-back frames from 476
pixels wide.

Outcome in the model
~~~~~~~~~~~~~~~~~~~~

The figures that this section gives for the model come from the command
``python3 model/matcher_keys.py``, which repeats them from a fixed list of seeds. It draws
the fields of the bench's ``catalog`` run (512 x 128, 16 craters of bins 0 to 5, the circle
tables, a threshold of 24) and votes, retires and merges them as the Interface states. It
builds the catalog from the rounded true centers and looks up the detections at a
tolerance of 255 for release 1.0, as the bench does, and at 0x80FF for release 1.1. Its
dense fields hold 256 craters of radius 8 to 56 px in 1,024 x 1,024, which give the dense
catalogs and are detected in the same way for the code errors. A record is wrong when its
crater A is not the crater within 8 px of the detection.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - craters matched, eight bench fields
     - 28.9%
     - 65.6%
   * - craters matched, worst field
     - 18.8%
     - 37.5%
   * - records that name a wrong triangle, all fields
     - 27.5% of 51
     - 16.0% of 100
   * - right-neighbor triangles probed and within the tolerance, 40 bench fields
     - 40.2%
     - 92.0%
   * - right-neighbor triangles probed and within the tolerance, four dense fields
     - 37.4%
     - 88.6%
   * - triangles lost in a dense catalog, mean of four
     - 12.7%
     - 1.5%
   * - triangles lost in a dense catalog, worst
     - 16.0%
     - 3.1%

The model reproduces release 1.0's recorded figures within their spread. Its fields match
18.8 to 43.8% of their craters against 18 to 37% recorded, and 59.0% of the keys fall
outside the window against 57%. It loses 12.7% of a dense catalog where the design review
found 10.8%, and 5.1% with the home slot of 37 * K alone, where the review found 5.8%.
Looked up with their own craters as the list, the dense catalogs give every stored
triangle a record at distance 0. In one case that record names an equal triangle of
another crater.

Open points
~~~~~~~~~~~

* A worst-case catalog overruns back-to-back frames at every width, as shown above.
  Bounding it needs the radius classes in the triangle slot, so that a candidate needs no
  crater-table reads, or a limit on the candidates of a detection. Both change more than
  the matcher's key, and neither is part of this release.
* The window does not hold the error bound, and 11.4% of the right-neighbor triangles of
  the dense fields fall outside 0x80FF. A ratio tolerance beyond 255 needs a wider field in
  ``TOLERANCE`` and does not raise the worst bench field, as shown above, so this release
  keeps the register.
* About one detection in five of the bench fields has a wrong neighbor, from a position
  error or a ring of another bin, and no key can match it. The threshold that keeps those
  rings out of the list is left to firmware.
* On four of the eight bench fields the share of wrong records is higher than under
  release 1.0, with one to five wrong records a field. Over all eight it is lower.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized at 52% utilization, macros included, and an aspect ratio of 1.5:1.
The cell area is the estimate of the section Size, about 16.9 um2 a cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 16,000 cells, estimate
     - 270,000
   * - two accumulators, 2 x 685.49 x 219.77
     - 301,300
   * - offset table, 784.48 x 64.36
     - 50,489
   * - cells and macros
     - 621,789
   * - core at 52%
     - 1,196,000
   * - outline at 1.5:1
     - about 1,340 x 895 um
   * - cell density outside the macros
     - 32%

Two accumulators side by side need 1,371 um, more than the width, so they are placed
diagonally. One sits at the southwest corner, mirrored so that its pins face north, and
the other at the northeast corner with its pins facing south. The offset table lies
between them with its pins toward the address logic. Stacked, the three macros take
503.9 um of the 895 um height, which leaves about 390 um for the two read-modify-write
bands in front of the accumulator pins and the channels around the table. The retire,
control and BIST logic take the two free corners, the pin registers the northwest one.

All partition pins are on the north edge, grouped by port prefix and kept west of the
northeast accumulator, where the buses arrive. Signals use Metal1 to Metal5. Every input
and output is registered next to its pin.

Top
~~~

The partitions form a 2x2 group at the east, with 30 um channels. The north pair is placed
as drawn, with pins facing the north margin, and the south pair is mirrored, with pins
facing the south margin. The shared logic and its four SRAMs take a strip in the west,
where the pixels and the clock enter. The outline follows from the partition group and the
margins, at the estimate above.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Height (um)
   * - partition group, 2 x 1,340 + 30 by 2 x 895 + 30
     - 2,710
     - 1,820
   * - north and south margins, each
     - 2,710
     - 220
   * - east margin
     - 20
     - 2,260
   * - west strip
     - 434
     - 2,260
   * - outline, 1.4:1
     - 3,164
     - 2,260

The margins carry the partition buses and the clock trunks, since the channels are too
narrow for the buses. Each bus runs from the strip along its margin. A margin carries two
buses of up to 228 signals each, routed on Metal3 and Metal5 at 0.42 um pitch. Its 220 um
give 523 tracks on each of these layers, so the buses take under half of them. The height
is then 1,820 + 2 x 220 = 2,260 um, the 1.4:1 outline is 3,164 um wide, and the strip takes
what the group and the east margin leave.

The strip's SRAMs are all 416.64 um wide, which leaves about 9 um on each side for their
keep-outs. They stand in one column of two back-to-back pairs, 692.8 um high in all. The
triangle index pair faces a middle band that holds the matcher, and the detection list and
the crater table face the logic south and north of the pairs. The strip's 980,840 um2 hold
288,648 um2 of macros and the top's 14,000 cells (about 236,000 um2), which fill 34% of the
rest.

Each hop across the die is registered only at its two ends. The longest, about 3.9 mm from
the matcher to the match FIFO at the east end of the north margin, takes about 1 ns when
buffered.

The pin edges are given in the Interface, section Top-level ports. ``clk_pix`` enters at
the southwest corner, the farthest point from every partition.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk_pix``
     - 8.695 ns (115 MHz)
     - 40 ns
     - all but the APB slave
   * - ``clk_apb``
     - 20 ns (50 MHz)
     - 40 ns
     - APB slave, asynchronous to ``clk_pix``

Both clocks have 250 ps of setup and 50 ps of hold uncertainty in both modes. The modes are
``func`` and ``shift``.

Insertion
~~~~~~~~~

The farthest register is in the northeast partition. From the southwest corner its clock
runs up the strip and along the north margin to the partition's clock pin, about 4.5 mm,
and then about 1.6 mm inside the partition. Buffered, a clock route costs about 0.5 ns a
millimeter.

.. list-table::
   :header-rows: 1

   * - Segment
     - Route
     - Estimate
     - Budget
   * - top, clock pin to a partition clock pin
     - up to 4.5 mm
     - 2.3 ns
     - 3.0 ns
   * - partition, clock pin to a register
     - up to 1.6 mm
     - 0.8 ns
     - 1.5 ns
   * - total
     - about 6 mm
     - 3.1 ns
     - 4.5 ns

The requirement is 5.1 ns, so the budget keeps 0.6 ns of margin.

Skew
~~~~

Every ``clk_pix`` register and SRAM clock pin of the flat design must arrive within one
0.7 ns window. The top's own registers lie near the clock pin, so its tree delays them to
the partitions' arrival. It balances them against the partitions' internal insertion, which
it takes from the clock tree paths of the partitions' timing views. Those paths end at the
partitions' registers, so each partition clock pin is given 0.15 ns of latency for the tree
to build. The partitions' registers then arrive after the top's, and the top's registers fall
between a partition's SRAM clock pins and its last register, inside the margin below.

Inside a partition the SRAMs are clocked from a branch of their own, which starts at the
clock pin and leads the earliest register by about 0.3 ns. The lead gives the read path
into the capture flops more time and lowers the SRAMs' 0.97 ns hold time at their inputs.
Delay cells at the start of the branch set the lead, since the branch alone would run
about 1 ns ahead of the register tree.

.. list-table::
   :header-rows: 1

   * - Share of the window
     - Spread
   * - SRAMs ahead of a partition's registers
     - 0.30 ns
   * - registers of one partition
     - 0.20 ns
   * - the four partition clock pins
     - 0.10 ns
   * - margin, which the top's registers fall within
     - 0.10 ns
   * - total
     - 0.70 ns

Port budgets count from the mean clock arrival at the registers, so the registers next to
the pins are kept within 0.3 ns of that mean. Flat insertion and skew are measured by the
project's own flat timing run, since the sign-off tool counts only the top's registers.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper ``cdm_clock_gate``.
``scan_mode`` holds them open through their test enable.

APB crossing
~~~~~~~~~~~~

Each APB transfer crosses into ``clk_pix`` by a four-phase request and acknowledge, each
through a two-flop synchronizer (``cdm_sync``). The address and write data stay in holding
registers without reset, which load on the edge that raises the request, only while the
handshake is idle. The read data and error stay in response registers without reset, which
load on the edge that takes the request, which also raises the acknowledge of a register
access, and the read data of a memory or table access again on the edge of completion, which
raises its acknowledge. Each is thus stable while its request or acknowledge crosses
(Interface, section APB transfers and PSLVERR).

Every path between the domains is bounded in the constraints to one pixel period, 8.695 ns, in
both directions, with clock latency ignored and no hold check. The data then settles
before the synchronized request or acknowledge can use it, since each needs at least two
edges of its receiving clock.

A register access takes about seven ``clk_apb`` cycles and the handshake's return about
three more, both estimates. Loading one bank of the four offset tables, 256 words, thus
takes about 50 us, far longer than the 8.9 us frame gap. This is why each table word holds
two banks.

Resets
------

``rst_pix_n`` and ``rst_apb_n`` are asserted asynchronously and released through a
two-flop synchronizer (``cdm_reset_sync``) in their own clock. Each partition releases
``rst_pix_n`` again through its own synchronizer, so the partitions leave reset two cycles
after the top. ``scan_mode`` bypasses every synchronizer. What each reset does alone, and
its minimum length, are given in the Interface, section Resets.

The pixel reset's minimum length lets the APB slave see it through its synchronizer. A pixel
reset of 16 ``clk_pix`` cycles (139 ns) spans more than three ``clk_apb`` cycles, so the APB
slave always samples it and ends a waiting transfer. At other clock frequencies the pixel
reset must therefore also last three ``clk_apb`` cycles (Interface, section Resets). An APB
reset drops the request at once. A transfer that the pixel side is still carrying out keeps
its acknowledge low, so the next request can rise a few ``clk_apb`` cycles after the
release, and the APB reset must therefore also last three ``clk_pix`` cycles for the pixel
side to see the fall.

Either reset may also come while its clock is stopped, as ``rst_pix_n`` does at power-up
before the camera starts ``clk_pix``. Every register that a reset must clear therefore has
an asynchronous reset, and no state that a port can show depends on the clock running
during the reset. The minimum lengths are then set in time, 140 ns for ``rst_pix_n``, so that
the APB slave still samples it, and 80 ns for ``rst_apb_n``. The pixel
domain leaves reset two ``clk_pix`` edges after the clock starts, and the partitions two
edges later.

Scan
----

Every flop is a scan flop. Each of the 11 chains stays in one clock domain, so no lockup
latch is needed, and no chain ends on the first stage of a synchronizer.

=========  ===============================  ==========
Chains     Flops                            Clock
=========  ===============================  ==========
0 to 7     partition p holds 2p and 2p+1    ``clk_pix``
8, 9       the top                          ``clk_pix``
10         the top                          ``clk_apb``
=========  ===============================  ==========

Shift runs at 25 MHz on both clocks. ``scan_mode`` holds the clock gates open and takes the
resets straight from their pins, and ``scan_en`` is buffered as a tree. The chains are
stitched by location after the first global placement and balanced within each domain.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - partition
     - Metal1
     - horizontal
     - rails along the cell rows
   * - partition
     - Metal5
     - horizontal
     - straps, which also cross the SRAMs' Metal4 supply pins
   * - partition
     - TopMetal1
     - vertical
     - straps, which are the partition's supply pins
   * - top
     - Metal1, Metal5
     - horizontal
     - rails and SRAM straps in the strip and margins
   * - top
     - TopMetal1
     - vertical
     - straps in the west strip, both margins, the vertical channel and along the east
       edge
   * - top
     - TopMetal2
     - horizontal
     - straps that tie the TopMetal1 straps together and cross every partition's
       TopMetal1 pins

The top routes signals up to TopMetal1 and keeps TopMetal2 for power. The chip's core grid
feeds each rail at five taps, three on the north edge and two on the south. TopMetal2 alone
cannot carry the current from those edges to the partitions, which is why the top has its
own vertical TopMetal1 straps, sized for the current.

Each partition's current reaches its middle along the horizontal TopMetal2 straps, from the
TopMetal1 straps of the vertical channel, the east edge and the west strip. The top's drop
is therefore highest at the partitions and in the middle of the west strip, and lowest along
the north and south strips that hold the taps. The TopMetal2 straps are 17 um wide on a
50 um pitch for each rail, so they cover 68% of the layer, under its 70% density limit. Each
tap is a 10 um piece of the outermost strap of its rail, 17 um wide.

IR drop
~~~~~~~

The drops of the two levels add. The limit is 2% of the 1.2 V supply, 24 mV, at 1.25 times
the power-virus power. Static drop scales with the current, so the limit is 1.6% at the
measured power. It is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Measured power
     - 1.25 times the power
   * - top
     - taps to the partition pins
     - 0.7% (8.4 mV)
     - 0.875% (10.5 mV)
   * - partition
     - its pins to its cells
     - 0.9% (10.8 mV)
     - 1.125% (13.5 mV)
   * - sum
     -
     - 1.6% (19.2 mV)
     - 2.0% (24 mV)

A partition's own IR run is fed only where the top's TopMetal2 straps cross its pins, so
the drop along its pins is counted in its share. In run ``cdm_voter_08_stopped_clock_resets`` the
partition's worst drop is 0.40 mV, on VSS at the north edge near x = 350 um. The root buffer
of the SRAM clock branch, the first clock buffers and the pixel inputs' port registers sit
there, beyond the last row of VSS feed points, which lies 53 um inside the edge. The bands in
front of the accumulators' pins come next, with 0.37 mV before bin 0's pins (y = 242 um)
and 0.34 mV before bin 1's (y = 665 um), where the read-modify-write logic is placed. The
drop stays under a twentieth of the partition's share everywhere.

Size
----

The plan sized the partition at 16,000 cells and the top's own logic at 14,000. Synthesis of
the frozen RTL, with every register kept, gives the counts below, which replace those
estimates. The partition came out smaller because its pipeline holds fewer registers
than the estimate assumed. The top came out larger because the merger holds one row of kept
hits and the matcher's neighbor search and arithmetic are wider than planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells at synthesis
     - Registers
     - Bins
     - Votes per cycle
   * - ``cdm_voter``
     - 16,000
     - 8,810
     - 3,622
     - 2
     - 2
   * - ``cdm_top``, own logic
     - 14,000
     - 25,879
     - 5,645
     -
     -
   * - all, with four partitions
     - 78,000
     - 61,119
     - 20,133
     - 8
     - 8

The bin count is the sizing parameter and stays at two in this product. The 64-bit table
word holds two banks of two bins, so three bins need another table macro and 20 SRAMs in
all, which the section Twelve-bin derivative describes.

Throughput
----------

Each bin applies one vote a cycle, so the design applies eight votes per active pixel
cycle. The testbench's workload run measures this over the power virus of the
Requirements, section Floorplan and power, with the matcher restarted by command whenever
it ends, and gives the activity for the power and IR runs.

RTL freeze
----------

The RTL and the reference model are frozen at commit 5169020, the last change to ``rtl/``
and ``model/``. A later change to either is made only for a reason from a sign-off report,
a design review or a failing test, and its commit message gives that reason. The matcher's
open findings L1 and L2 of the design review would be such changes.

Twelve-bin derivative
---------------------

The derivative takes the bin count to three radius bins per partition, twelve in all, with
the matcher of release 1.1. Each bin spans 4 pixels of rim radius, so bin k covers radii
8 + 4k to 12 + 4k pixels, k = 0 to 11, and the design applies twelve votes per active pixel
cycle. Clocks, modes, port names and budgets, layers, taps and aspect ratios are those of
the base product. The modules keep their names, and ``cdm_pkg`` takes the bin count from
the define ``CDM_BINS`` (1, 2 or 3, default 2). Elaboration stops for any other count, and
every width follows from the count. The sign-off configurations are ``cdm_voter_3bin`` and
``cdm_top_3bin``.

Source line
~~~~~~~~~~~

The derivative's sources start from release 1.1's patched RTL, model and testbench, since
any change to the frozen RTL would move release 1.0.1's netlist, on whose routed database
release 1.1's ECO works. At two bins the new sources are proved equal to release 1.1's
patched RTL, the whole top from its resets. Releases 1.0, 1.0.1 and 1.1 are built from
their own commits.

What a third bin changes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Two bins
     - Three bins
   * - partition pipeline
     - two lanes of P2 to P6
     - a third lane, the same stages and the same P5 loop
   * - accumulators
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - 3 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - offset table
     - RM_IHPSG13_1P_64x64_c2_bm_bist, a word for each direction with both banks of two
       bins
     - RM_IHPSG13_1P_256x48_c2_bm_bist, a word for each direction and bank, 128 of 256
       words used
   * - retire
     - one unit per bin, in parallel
     - the same with a third unit
   * - retire bus ``ret_data``
     - 60 bits
     - 90 bits, the same beats
   * - merger
     - best of 8 bins, bin field in list bits 11:9
     - best of 12 bins, bin field in list bits 11:8
   * - crater class
     - 8-bin scale, crater table bits 2:0
     - 12-bin scale, crater table bits 3:0
   * - ``ID``
     - 0x43444D32
     - 0x43444D33
   * - BIST fail bits
     - 16, ``BIST_STATUS`` 31:16
     - 20, ``BIST_STATUS`` 31:12
   * - offset table window
     - 0x1000 to 0x17FF
     - 0x1000 to 0x1FFF, with a half-word address bit
   * - SRAMs
     - 16
     - 20
   * - power virus
     - 8 votes a cycle
     - 12 votes a cycle

With one bin per partition the design keeps the 64 x 64 table, whose half-words of the
absent bin are never written, four bins in a 2-bit field and 12 SRAMs. One bin is built
for the testbench only.

The 48-bit table word holds bins 0, 1 and 2 from the low end, each as dx in its low byte
and dy in its high byte. The macro's address is {0, direction, bank}, so that one read in
P1 gives all three offsets of the active bank. Its clock-to-output delay is 5.52 ns at the
slow corner with derating, which leaves about 2.9 ns of P1 for the capture register's
setup, skew and uncertainty. No logic sits between the macro and that register.

A retire pass reads the three accumulators in parallel, so it keeps the 82 cycles of the
base product and ends inside the 128 blanking cycles. The merger compares twelve hits a
column in a tree that takes any count, and still writes at most one detection a cycle.
The 12-bin bin field takes bit 8 of the list entry, which was 0.

Size
~~~~

The plan sized the derivative's partition at 24,000 cells and its top's own logic at
14,000. The first synthesis corrects both, as for the base product. The bin count stays at
three, since it defines the derivative.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells at synthesis
     - Without buffers and ties
     - Registers
     - Cell area (um2)
   * - ``cdm_voter``
     - 24,000
     - 12,336
     - 11,904
     - 5,130
     - 318,885
   * - ``cdm_top``, own logic
     - 14,000
     - 28,017
     - 26,539
     - 6,065
     - 492,454

The partition came out at half the estimate for the same reason as the base partition, and the
top's own logic grows by the matcher of release 1.1 and the merger's twelve bins.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 24,000 cells, estimate at 16.9 um2
     - 405,600
   * - three accumulators, 3 x 685.49 x 219.77
     - 451,950
   * - offset table, 596.48 x 118.78
     - 70,850
   * - cells and macros
     - 928,400
   * - core at 52%
     - 1,785,000
   * - outline at 1.5:1
     - about 1,640 x 1,090 um

Two accumulators stand side by side on the south edge, 1,371 um of the 1,640 um width, with
their pins facing north. The third sits at the north side, west of the pins. The partition
has 262 to 294 pins at a 2.4 um pitch, which need about 700 um of the north edge, and pins
over an accumulator stopped global routing in the base partition. The table lies between
the accumulator rows with its pins toward the address logic.

At the top the 2x2 group is about 3,310 x 2,210 um with its 30 um channels. With margins
of about 280 um north and south and the west strip, the 1.4:1 outline is near
3,900 x 2,780 um (10.8 mm2). The west strip holds the shared logic, its four SRAMs and the
matcher beside its memories, and ``clk_pix`` enters at the southwest corner. The measured
outlines of both levels become die-area goals of the derivative's limits at its RTL freeze.

Sized from the first synthesis, the partition's core is 1,625.76 x 1,084.86 um. Bins 0 and 1
stand in the south corners, mirrored, and bin 2 in the northwest corner. The table lies centred
between the rows, mirrored so that its pins face north, and the 262 pins run at a 3.36 um pitch
from x = 722 um, east of bin 2's keep-out. The top's die is 3,931.68 x 2,808.54 um, with a west
strip of 508 um and channels of 29.8 um and 26.5 um.

The merger compares the twelve bins of a column in one cycle, about 45 gates deep, and the vote
counters add twelve strobes. Placed freely, their logic was split between the two margins and
its paths crossed the die up to three times. Their logic and the registers that take the
partitions' results and strobes are therefore kept in a region of the south margin under the
west partitions, so that the north pair's outputs cross the die once, inside the top's 5 ns of
the port budget. A band of 30 um along the partitions' pins stays outside the region. Each
partition's chain output takes a buffer beside its pin, since its port buffer cannot drive the
run to the north edge.

The top-to-partition hops grow with the outline, and the base product left 0.14 ns of its
skew limit, so flat timing and flat skew are run at the derivative's first placement. On both
levels' clock tree stage, with wires estimated from the placement, the flat insertion delay is
3.94 ns and the skew 0.60 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power virus is that of the base product with twelve votes a cycle: every pixel an
edge, no two consecutive votes of a bin to one accumulator word, and the matcher restarted
on a full list through all 32 lines. The partitions then draw about half as much again as
in the base product, from the same five taps a rail over a taller outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured power
     - 1.25 times the power
   * - top grid, taps to the partition pins
     - 1.0% (12 mV)
     - 1.25% (15 mV)
   * - partition, its pins to its cells
     - 0.6% (7.2 mV)
     - 0.75% (9 mV)
   * - sum
     - 1.6% (19.2 mV)
     - 2.0% (24 mV)

The base top reached 0.50% only with its TopMetal2 straps at 68% density, and scaled to the
derivative it would drop about 0.8%. The shares are therefore set from the measured drops,
with 0.033% measured inside the base partition, and the top's TopMetal1 straps are widened
in the margins and the west strip where signal routing allows. The requirement itself is
the sum at each partition, 24 mV at 1.25 times the virus power.

Outside the partition group the top's TopMetal1 straps are 12 um wide, widened away from the
other rail of their pair, while those in the channel and the east strip stay at 6 um. At the
first placement, under the activity of the virus from the testbench's workload, a partition
draws 23.3 mW and the top's own logic 35.1 mW at the typical corner. The top's grid then drops
0.54% and the partition 0.055%, and the worst sum is 7.02 mV on VSS at ``u_voter3``, 8.78 mV at
1.25 times the power. These figures rest on estimated wires and are estimates.

Routed layout
~~~~~~~~~~~~~

Both levels were routed to GDS in the first full pass, with the partition's routed views at the
top (runs ``cdm_voter_3bin_01_first_signoff`` and ``cdm_top_3bin_02_second_signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - die
     - 1,635.36 x 1,099.98 um (1,798,863 um2)
     - 3,931.68 x 2,808.54 um (11,042,281 um2)
   * - cells at synthesis, buffers and ties aside
     - 11,904
     - 26,558 of its own, 74,174 over all levels
   * - setup slack, slow corner, functional and shift mode
     - +1.535 ns, +23.9 ns
     - +0.013 ns, +0.231 ns
   * - hold slack, worst
     - +0.077 ns
     - +0.052 ns
   * - power under the virus, typical corner
     - 24.85 mW
     - 140.0 mW with the four partitions
   * - static IR drop, worst rail
     - 0.038% (0.46 mV), share 0.6%
     - 0.268% (3.22 mV), share 1.0%

The sum of the two drops at a partition's worst pins is 3.43 mV at the measured power and 4.29 mV
at 1.25 times it (``u_voter3``, VDD), against 24 mV. Flat timing over both levels meets setup by
0.012 ns and hold by 0.052 ns, with a pixel-clock insertion of 3.54 ns. Its skew over registers
and SRAM clock pins is 1.097 ns and misses the 0.7 ns limit: each partition spans 0.637 ns by
itself, with its SRAM clock pins about 0.5 ns ahead of its registers, the four partitions' clock
pins are reached up to 0.27 ns apart, and eleven of the top's BIST status registers arrive 0.18 ns
after its other registers. Closing the skew starts in the partition, whose SRAM lead leaves the
top only 0.06 ns.

The top's chains 8 and 9 hold 2,962 and 2,963 flops of ``clk_pix``, chain 10 the 140 flops of
``clk_apb``, and chains 0 to 7 the partitions' two chains of 2,565 flops each.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL and reference model are frozen at commit a1c09b1, the last change to
``rtl/`` and ``model/``. The runs of the first full pass called for no change to either; their
misses lie in the layout. Coverage on the frozen sources is 98.7% of lines and 98.1% of branches
in the partition and 98.9% and 98.1% in the top. A later change to either is made only for a
reason from a sign-off report, a design review or a failing test, and its commit message gives
that reason.

The measured outlines, from which the die-area goals of the derivative's limits follow, are the
partition's 1,635.36 x 1,099.98 um (1,798,863 um2) and the top's 3,931.68 x 2,808.54 um
(11,042,281 um2).
