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
   * - drain of the last vote, P0 to its write in P6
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
it takes from the clock tree paths of the partitions' timing views.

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
through a two-flop synchronizer (``cdm_sync``). The address, write data and read data stay
in holding registers without reset, which load only while the handshake is idle, so they
are stable while they cross (Interface, section APB transfers and PSLVERR).

Every path between the domains is bounded in the constraints to one period of the
receiving clock, with clock latency ignored and no hold check. The data then settles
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

The minimum lengths let the other domain see each reset through its synchronizer. A pixel
reset of 16 ``clk_pix`` cycles (139 ns) spans more than three ``clk_apb`` cycles, so the APB
slave always samples it and ends a waiting transfer. An APB reset of four ``clk_apb`` cycles
(80 ns) spans more than three ``clk_pix`` cycles, so the pixel side always sees the request
fall.

Either reset may also come while its clock is stopped, as ``rst_pix_n`` does at power-up
before the camera starts ``clk_pix``. Every register that a reset must clear therefore has
an asynchronous reset, and no state that a port can show depends on the clock running
during the reset. The minimum lengths are then set in time, 140 ns for ``rst_pix_n`` and
80 ns for ``rst_apb_n``, so that the other domain still samples each reset. The pixel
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

The bin count is the sizing parameter and stays at two. The 64-bit table word holds two banks
of two bins, so three bins would need 96 bits, a second table macro in each partition and 20
SRAMs in all. The RTL elaborates for one and two bins only.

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
