Interface
=========

This document gives what is seen at the ports and registers of ``cdm_top`` and of its
partition ``cdm_voter``. The numbers and rules here are the ones the testbench and the
reference model check. Sizes follow the package ``cdm_pkg`` with ``NUM_BINS`` = 2. The section
Other bin counts gives what changes with three bins per partition, and with one.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_pix``
     - in
     - 1
     - 
     - southwest corner
     - pixel clock, 115 MHz
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - south
     - pixel-domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk_pix``
     - west
     - a pixel is present
   * - ``pix_edge``
     - in
     - 1
     - ``clk_pix``
     - west
     - the pixel is an edge
   * - ``pix_dir``
     - in
     - 6
     - ``clk_pix``
     - west
     - gradient direction, 64 steps
   * - ``pix_sol``, ``pix_eol``
     - in
     - 1 each
     - ``clk_pix``
     - west
     - first and last pixel of a line
   * - ``pix_sof``, ``pix_eof``
     - in
     - 1 each
     - ``clk_pix``
     - west
     - first and last pixel of a frame
   * - ``clk_apb``
     - in
     - 1
     - 
     - south
     - APB clock, 50 MHz, asynchronous to ``clk_pix``
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - south
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - south
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - south
     - transfer end and error
   * - ``match_valid``
     - out
     - 1
     - ``clk_pix``
     - east
     - a match record is offered
   * - ``match_ready``
     - in
     - 1
     - ``clk_pix``
     - east
     - the processor takes the record
   * - ``match_data``
     - out
     - 32
     - ``clk_pix``
     - east
     - match record
   * - ``match_irq``
     - out
     - 1
     - ``clk_pix``
     - east
     - interrupt, active high level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11 each
     - 
     - north
     - scan chains

Every top input and output is registered next to its pin, in its own clock domain.
``match_data`` holds its value while ``match_valid`` is high and ``match_ready`` is low,
and a record moves when both are high at a rising edge of ``clk_pix``.

Pixel input
-----------

A pixel is taken in every ``clk_pix`` cycle in which ``pix_valid`` is high. ``pix_sol``
marks the first pixel of a line and ``pix_eol`` its last; ``pix_sof`` comes with the
``pix_sol`` of the first line of a frame and ``pix_eof`` with the ``pix_eol`` of its last.
At ``pix_sol`` the column counter x is set to 0, and it counts valid pixels after that.
At ``pix_sof`` the line counter y is set to 0, and every later ``pix_sol`` of the frame
adds one. Frame width W and height H come from ``FRAME_SIZE`` as sampled at the frame
start. A pixel with x at or beyond W is dropped.

Lines are separated by at least 128 cycles without ``pix_valid``. A valid pixel that
arrives while a retire pass or row clear of the partitions is still running is dropped
and sets ``LINE_ERROR``. A pixel dropped in this way still counts in x, and its ``pix_sol``
in y.

Frame rules
-----------

A frame start (``pix_valid`` with ``pix_sof``) is accepted only when all of these hold:

* ``CTRL.ENABLE`` is 1,
* no frame is open and no flush is running,
* no BIST and no clear sweep is running,
* at least 1,024 ``clk_pix`` cycles have passed since the last pixel of the previous
  accepted frame.

A start mark that is not accepted is ignored with every pixel up to the next start mark,
and ``FRAME_OVERRUN`` is set, except when ``CTRL.ENABLE`` is 0 or a clear sweep or BIST
runs, where the frame is ignored silently. At an accepted start the top samples
``FRAME_SIZE``, ``THRESHOLD`` and ``CTRL.BANK`` for the frame, clears ``VOTE_COUNT`` and
``DROP_COUNT``, and sends a frame-start command to the partitions.

A frame ends at the first of:

* the ``pix_eol`` of line H-1 (programmed end),
* a ``pix_eof`` on an earlier line (early end), the line with it being the last line,
* a start mark while the frame is open (truncated end; ``TRUNCATED`` is set). The last
  line is the one in progress, and the start mark itself falls under the start rule.

A ``pix_sol`` after line H-1 without an end mark ends the frame at line H-1, and that
pixel is ignored. The gap to the next start counts from the last pixel that the frame
took, one at x >= W included. Pixels of a frame after its end are ignored. After the end
the flush runs, and ``FRAME_DONE`` is set when it ends.

Votes and the accumulator window
--------------------------------

For a pixel at (x, y) with ``pix_edge`` high, each bin b takes the offset (dx, dy) of
direction ``pix_dir`` from the active bank of its table. The vote center is
(x + dx, y + dy). The vote is applied when 0 <= x + dx <= W-1, 0 <= y + dy <= H-1 and
-56 <= dy <= 56; otherwise it is dropped and counted. An applied vote adds one, with
saturation at 255, to the counter of cell (row, col) = ((y + dy) >> 3, (x + dx) >> 3).
The counter sits in word ``{row[3:0], col[6:2]}``, byte ``col[1:0]``, of the bin's
accumulator.

Rows are retired in line groups of eight lines. Group g is lines 8g to 8g+7, and during it
rows g-7 to g+7 take votes. At the last ``pix_eol`` of group g, when that line is not the
last line of the frame and g >= 7, the top commands a retire pass with lower row l = g-7
and upper row u = g-8 (the upper row exists only for g >= 8).

Retire pass
-----------

A pass works on each bin alone. A(c) is the count of row u and B(c) that of row l in
column c. A count outside columns 0 to 127, of an upper row that does not exist, or of a
lower row that the flush discards, is 0. T is ``THRESHOLD`` or 1, whichever is larger.
P(c) and U(c) are the pending flag and stored upper count that the previous pass left for
column c of row u.

A column of row u is a hit when P(c) is set and A(c) >= B(c-1), A(c) >= B(c) and
A(c) >= B(c+1). A column of row l becomes pending, with U(c) = A(c), when
B(c) >= T, B(c) > A(c-1), B(c) > A(c), B(c) > A(c+1), B(c) > B(c-1) and B(c) >= B(c+1).
Together these make a hit a maximum of its 3x3 window in which a tie goes to the cell
earlier in raster order. A plateau therefore gives one hit in each 3x3 window, and an
L-shaped plateau can give two hits two columns apart.

For a hit with count m = A(c), left and right counts A(c-1) and A(c+1), upper count U(c)
and lower count B(c), the sub-cell position is

.. code-block:: text

   sx = sum over j = -3..3 of [ 8 * (right - left) >= j * (left + m + right) ]
   sy = sum over j = -3..3 of [ 8 * (lower - upper) >= j * (upper + m + lower) ]

where [ ] is 1 when the comparison holds and 0 otherwise, so that sx and sy lie in 0 to 7.
The hit's pixel position is X = 8 * col + sx and Y = 8 * row + sy.

After the pass the pending flags of row u are replaced by those of row l (all clear when
row l is discarded), and row u is cleared to zero. A frame-start command clears every
pending flag.

Flush
-----

Let L be the last line of the frame and G = L >> 3. Rows above G are discarded, since
their centers lie below the last line. The flush runs, back to back, the passes not yet run
of lower rows l = max(0, G-7) to G+1, where the pass with l = G+1 discards its lower row,
and then clears rows G+1 to min(G+7, (H-1) >> 3) by writes alone. That is at most nine
passes and seven clears. A pass already run at the end of the frame's last line is not
repeated.

Merger
------

The merger at the top takes the hits of the eight bins, where bin k = 2p + b is bin b of
partition p. A hit (n, k) beats another (n', k') when n > n', or n = n' and k < k'.

1. For each column c of row u, best(c) is the hit that beats every other hit of that column.
2. best(c) is kept in the row when it beats best(c-1) and best(c+1), where they exist.
3. A hit kept in its row is written to the detection list when it beats every hit kept in
   rows u-1 and u+1 within one column. Row u+1 is empty when u is the last row of the flush,
   and row u-1 is empty for the first emitted row of a frame.

Detections enter the list in order of row, then column. A detection that finds the list
full (256 entries) is dropped, counted in ``DROP_COUNT.DETECTIONS`` and sets ``LIST_FULL``.

Detection list entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - row
   * - 24:18
     - column
   * - 17:15
     - sy
   * - 14:12
     - sx
   * - 11:9
     - bin k
   * - 8
     - 0
   * - 7:0
     - count

Matcher
-------

The matcher reads N = ``LIST_COUNT`` at its start. With N < 3 it ends at once. Otherwise
for each detection i = 0 to N-1 in order, with position P_i = (X_i, Y_i):

1. The neighbors n1 and n2 are the two detections j != i with the smallest
   D(i, j) = (X_i - X_j)^2 + (Y_i - Y_j)^2, the lower index first on equal distance.
   d1 = D(i, n1) and d2 = D(i, n2).
2. With u = P_n1 - P_i, v = P_n2 - P_i and dot = u . v:
   fr = min(2047, floor(2048 * d1 / d2)),
   q = min(1023, floor(1024 * dot^2 / (d1 * d2))),
   fa = 1024 + q when dot >= 0, else 1023 - q.
   fr is the fine side ratio and fa a fine code of the included angle, which falls as the
   angle grows. A list that firmware loaded can hold equal positions: fr is 2047 when d2 is
   0, and q is 1023 when d1 * d2 is 0.
3. The key is kr = fr >> 6 and ka = fa >> 7. The probed keys are K = 16 * r + a for
   r = kr-1, kr, kr+1 and then a = ka-1, ka, ka+1, skipping r outside 0 to 31 and a outside
   0 to 15.
4. For each key, slots s = (K + p) mod 512 are read for p = 0 to 3. An invalid slot ends
   the key. A valid slot whose key equals K is a candidate.
5. A candidate passes when abs(fr - fr_slot) <= ``TOLERANCE.RATIO`` and
   abs(fa - fa_slot) <= ``TOLERANCE.ANGLE``, and when the crater table holds a valid entry
   for each of A, B and C whose class differs by at most 1 from the bin of i, n1 and n2
   in that order.
6. Each passing candidate sends one record.

Triangle index slot, split over two 512 x 32 memories:

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``TRI_HI``
     - 31
     - valid
   * - ``TRI_HI``
     - 30:22
     - key
   * - ``TRI_HI``
     - 21:13
     - crater A, at the vertex of the angle
   * - ``TRI_HI``
     - 12:4
     - crater B, the nearer neighbor
   * - ``TRI_LO``
     - 31:23
     - crater C, the farther neighbor
   * - ``TRI_LO``
     - 22:12
     - fr_slot
   * - ``TRI_LO``
     - 11:1
     - fa_slot

Crater table entry: bit 31 valid, bits 2:0 radius class. Bits not listed are ignored. An
all-zero word is an empty entry.

Match record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - detection index i
   * - 23:15
     - crater A
   * - 14:6
     - slot s
   * - 5:4
     - probe p
   * - 3:2
     - r - kr + 1
   * - 1:0
     - a - ka + 1

Records leave in the order in which they are found. The matcher stalls while the east
FIFO has no room, and ``match_ready`` held low stalls it without limit.

The matcher starts at the end of a flush when ``CTRL.ENABLE`` is 1, or by
``COMMAND.MATCH_START``. An automatic start owns the list and the catalog from the cycle
after the flush ends, in which the merger gives up the list. The matcher ends normally
with ``MATCH_DONE``. ``MATCH_DONE`` is set when the matcher ends, while up to nine records
may still wait at the east port. It is aborted by ``COMMAND.MATCH_ABORT``, by a BIST start,
and by the first emitting pass of a new frame, which also sets ``MATCH_OVERRUN``. Records
already in the east FIFO are still delivered after an abort.

Matcher of release 1.1
----------------------

Release 1.1 replaces steps 2 to 6 of the matcher with the rules of the Specification,
section Matcher rules of release 1.1: a ratio of distances for fr, keys of 32 ratio codes
by 128 angle codes, a probed window set by ``TOLERANCE``, a home slot of (37 * K) mod 512
with four slots read for every key, and one record for each detection, from its nearest
passing candidate. A catalog written for release 1.0 does not match under these rules, so
firmware written for release 1.0 must change its catalog and its reading of the records.
Firmware tells the releases apart by ``ID``.


The triangle index keeps its layout, and the key and fr_slot follow the rules of release 1.1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``TRI_HI``
     - 31
     - valid
   * - ``TRI_HI``
     - 30:22
     - key K of fr_slot and fa_slot
   * - ``TRI_HI``
     - 21:13
     - crater A, at the vertex of the angle
   * - ``TRI_HI``
     - 12:4
     - crater B, the nearer neighbor
   * - ``TRI_HI``
     - 3:0
     - 0
   * - ``TRI_LO``
     - 31:23
     - crater C, the farther neighbor
   * - ``TRI_LO``
     - 22:12
     - fr_slot, ratio of distances
   * - ``TRI_LO``
     - 11:1
     - fa_slot
   * - ``TRI_LO``
     - 0
     - 0

Firmware writes each triangle into a free slot among its own four, (h(K) + p) mod 512 for
p = 0 to 3, so slot 0 follows slot 511. When all four are taken, firmware looks for a chain
of moves: a triangle in one of them moves to another slot of its own four, whose triangle
may move in the same way, until a move ends in a free slot. Firmware writes the triangles
in order of priority. A triangle for which no chain exists is not stored and cannot match.
A chain never removes a stored triangle, so a triangle is left out only in favor of those
written before it, and no other placement stores more triangles.

More than four triangles can share a key. The model's dense catalogs hold up to 5, 6, 5 and
5 on one key. Four or fewer do not ensure a slot either. Keys 83, 166 and 249 apart have
home slots 1, 2 and 3 apart, since 37 * 83 = 6 * 512 - 1, so their runs overlap.

Match record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - detection index i
   * - 23:15
     - crater A
   * - 14:6
     - slot s
   * - 5:3
     - abs(fr - fr_slot) >> 5
   * - 2:0
     - abs(fa - fa_slot) >> 5

``TOLERANCE`` keeps its fields and reset value and now also sets the window. ``ID`` reads
0x43444D32, so that firmware can tell which catalog format to write. No other register
changes.

Memory ownership
----------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Owner
     - APB access meanwhile
   * - accumulators
     - votes, retire, clear sweep, BIST
     - none at any time
   * - offset tables
     - vote pipeline in cycles with a valid edge pixel
     - waits for a cycle without one, at most one line
   * - offset tables
     - clear sweep, BIST
     - PSLVERR
   * - detection list
     - merger, from the first emitting pass of a frame to the end of its flush
     - PSLVERR
   * - detection list, triangle index, crater table
     - matcher while it runs
     - PSLVERR
   * - all 16 SRAMs
     - clear sweep, BIST
     - PSLVERR

A table write during a frame takes effect at once, so firmware writes the idle bank and
switches ``CTRL.BANK`` for the next frame.

Registers
---------

All registers are in the ``clk_pix`` domain. Offsets are byte addresses.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43444D31, release 1.1 0x43444D32
     - 
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ENABLE, 1 BANK
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x03FF03FF
     - 9:0 width - 1, 25:16 height - 1
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x10
     - 7:0
   * - 0x010
     - ``TOLERANCE``
     - RW
     - 0x0808
     - 7:0 RATIO, 15:8 ANGLE
   * - 0x014
     - ``COMMAND``
     - WO, reads 0
     - 
     - 0 MATCH_START, 1 MATCH_ABORT, 2 BIST_START
   * - 0x018
     - ``STATUS``
     - RO
     - 
     - 0 FRAME_OPEN, 1 FLUSH, 2 MATCH_BUSY, 3 BIST_BUSY, 4 CLEAR_BUSY, 5 LIST_MERGER
   * - 0x01C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 FRAME_DONE, 1 MATCH_DONE, 2 FRAME_OVERRUN, 3 MATCH_OVERRUN, 4 TRUNCATED,
       5 LIST_FULL, 6 BIST_DONE, 7 LINE_ERROR
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 7:0, one bit for each ``IRQ_STATUS`` bit
   * - 0x024
     - ``LIST_COUNT``
     - RW
     - 0
     - 8:0 entries in the detection list
   * - 0x028
     - ``VOTE_COUNT``
     - RO
     - 0
     - applied votes of the current or last frame, all bins
   * - 0x02C
     - ``DROP_COUNT``
     - RO
     - 0
     - 15:0 dropped votes, 31:16 dropped detections; both saturate
   * - 0x030
     - ``MATCH_COUNT``
     - RO
     - 0
     - records taken at the east port since the last matcher start
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 DONE, 1 FAIL, 31:16 one fail bit for each SRAM
   * - 0x1000 to 0x17FF
     - offset tables
     - RW
     - 0
     - address bits 10:9 partition, 8:3 direction, 2 bank; data 7:0 dx of bin 0, 15:8 dy
       of bin 0, 23:16 dx of bin 1, 31:24 dy of bin 1, each signed
   * - 0x2000 to 0x23FF
     - detection list
     - RW
     - 0
     - 256 entries
   * - 0x4000 to 0x47FF
     - ``TRI_LO``
     - RW
     - 0
     - 512 words
   * - 0x4800 to 0x4FFF
     - ``TRI_HI``
     - RW
     - 0
     - 512 words
   * - 0x5000 to 0x57FF
     - crater table
     - RW
     - 0
     - 512 words

Bits of the registers ``ID`` to ``BIST_STATUS`` that no field names read 0, and writes to them
are ignored, but where the section APB transfers and PSLVERR gives an error. A word of the
detection list, ``TRI_LO``, ``TRI_HI`` or the crater table keeps all 32 bits as written.

``match_irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.
``LIST_COUNT`` is set to 0 when the merger takes the list, and counts the entries it
writes. ``FRAME_SIZE``, ``THRESHOLD`` and ``CTRL.BANK`` act from the next frame start,
and ``TOLERANCE`` from the next matcher start. Clearing ``CTRL.ENABLE`` stops later frames
and the automatic matcher start, and lets a running frame finish. ``STATUS.BIST_BUSY``
stays set until ``BIST_DONE``, and ``CLEAR_BUSY`` is also set while the top's clear sweep of
BIST runs.

The fail bits of ``BIST_STATUS`` are, from bit 16: partition 0 accumulator of bin 0,
accumulator of bin 1, offset table, then the same for partitions 1 to 3 (bits 19 to 27),
then the detection list, ``TRI_LO``, ``TRI_HI`` and the crater table (bits 28 to 31).

APB transfers and PSLVERR
-------------------------

Each transfer crosses into ``clk_pix`` by a four-phase request and acknowledge with
two-flop synchronizers. The address and write data are held in registers without reset
that load with the request's rise, only while the handshake is idle, and the read data and
error in registers without reset that load at the latest with the acknowledge's rise, so
each is stable while it crosses. ``apb_pready`` is low until the transfer has been done in
``clk_pix``. A transfer ends with ``apb_pslverr`` in these cases, and then changes nothing:

.. list-table::
   :header-rows: 1

   * - Case
     - Access
   * - the address is in no register or window above
     - any
   * - a write to a read-only register
     - write
   * - the pixel domain is in reset or has not yet left it
     - any
   * - a memory window whose memory is not APB's (see memory ownership)
     - any
   * - ``MATCH_START`` while the matcher runs, the merger owns the list, or BIST or the
       clear sweep runs
     - write
   * - ``BIST_START`` while BIST or the clear sweep runs
     - write
   * - ``LIST_COUNT`` written with a word above 256, or while the list is not APB's
     - write

A command word with several bits set acts on each; an error in any of them ends the
transfer with PSLVERR, and none acts. ``BIST_START`` together with ``MATCH_START`` runs
BIST only, and ends with PSLVERR where ``MATCH_START`` alone would. ``MATCH_ABORT`` while
the matcher is idle does nothing and is no error.

An interrupt event and a write of 1 to the same ``IRQ_STATUS`` bit in one cycle leave the
bit set. A BIST start clears ``LIST_COUNT`` and ``BIST_STATUS``.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in
its own clock. ``scan_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_pix_n``
     - 16 ``clk_pix`` cycles and 3 ``clk_apb`` cycles
     - Resets all pixel-domain logic, the partitions included: registers to their reset
       values, the open frame, the flush, the matcher and the east FIFO
       (``match_valid`` falls). Memories keep their contents until the clear sweep, which
       starts when the reset ends and takes 512 cycles. APB transfers meanwhile end with
       PSLVERR, a waiting one included unless the APB slave had already taken in its
       acknowledge, which then ends it with its own response.
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles and 3 ``clk_pix`` cycles
     - Resets the APB slave. ``apb_pready`` stays low until the slave has left reset, so a
       transfer in its first cycle after the reset waits. A request that has already
       crossed is still carried out in ``clk_pix``; its result is lost. The pixel domain
       runs on.

After ``rst_pix_n`` the sweep clears all 16 SRAMs, and frames are ignored until it ends
and ``CTRL.ENABLE`` is set. An all-zero catalog entry is empty.

From the assertion of a reset on, before any clock edge, every output of its domain holds
its reset value. For ``rst_pix_n`` these are ``match_valid``, ``match_data`` and
``match_irq``, all 0, and at each partition every output is 0 but ``sts_busy``, which is 1.
For ``rst_apb_n`` they are ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, all 0.

A reset may be asserted and released while its clock is stopped. This is the normal case
for ``rst_pix_n`` at power-up, since ``clk_pix`` comes from the camera. The minimum length
then holds in time: at least 140 ns for ``rst_pix_n`` and 80 ns for ``rst_apb_n``. While
the clocks run, the lengths in cycles must be met as well. The top's pixel domain leaves
reset at the second rising edge of ``clk_pix`` after both the release and the start of the
clock, and the partitions at the fourth. From then on every port behaves exactly as after
a reset with the clock running. Until the pixel domain has left reset, APB transfers end
with PSLVERR.

With ``scan_mode`` high and ``scan_en`` low the synchronizers are bypassed: each domain
enters and leaves reset with its pin, with no clock edge needed, and a release takes
effect at the next rising edge. ``scan_mode`` may fall from the second rising edge after
such a release on, and the block then goes on exactly as after a functional reset.

Memory BIST
-----------

``COMMAND.BIST_START`` acts in the ``clk_pix`` cycle in which its transfer is done. From
that cycle on, the merger writes no more detections, and an open frame or a running flush is
dropped, with no ``FRAME_DONE``. A matcher run that has started, or that the end of a flush in
an earlier cycle is starting, is aborted. BIST then lets the pipelines drain and runs
March C- on every SRAM, both ports of the accumulators included: one controller in each
partition and one at the top. Every port is idle for one cycle on each side of a change of
``BIST_EN``, and both ports of a two-port macro switch together. Two cycles after the top's
March ends its clear sweep starts, and each partition sweeps after its own. ``BIST_STATUS``
and ``BIST_DONE`` are set when every sweep has ended.

Partition ports
---------------

``cdm_voter`` has all its ports on its north edge and registers each next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - 1 each
     - clock, and reset from the top's synchronizer
   * - ``pix_valid``, ``pix_edge``, ``pix_dir``
     - in
     - 1, 1, 6
     - broadcast pixel
   * - ``pix_x``, ``pix_y``
     - in
     - 10 each
     - its column and line
   * - ``ctl_cmd_valid``, ``ctl_cmd``
     - in
     - 1, 2
     - command strobe; 0 frame start, 1 pass, 2 row clear
   * - ``ctl_row``, ``ctl_upper``, ``ctl_lower``
     - in
     - 7, 1, 1
     - pass: lower row l modulo 128, whether u = l-1 is emitted and cleared, whether l is
       read; clear: the row
   * - ``ctl_bank``, ``ctl_width_m1``, ``ctl_height_m1``, ``ctl_threshold``
     - in
     - 1, 10, 10, 8
     - frame settings, stable during a frame
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 7, 32
     - table access; ``tbl_addr`` is {direction, bank}; held until ``tbl_ack``
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - access done; read data valid with ``tbl_ack``
   * - ``ret_valid``, ``ret_pair``
     - out
     - 1, 6
     - a retire beat for columns 2k and 2k+1
   * - ``ret_data``
     - out
     - 60
     - per column j and bin b, at bit (2j + b) * 15: hit, count, sx, sy from high to low;
       (Bj + b) * 15 with B bins, section Other bin counts
   * - ``sts_vote``, ``sts_drop``
     - out
     - 2 each
     - a vote applied or dropped, per bin
   * - ``sts_busy``
     - out
     - 1
     - a pass, clear, sweep or BIST runs
   * - ``bist_start``
     - in
     - 1
     - start pulse
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 3
     - done, and fail per SRAM (bins, then table)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

A command is a one-cycle ``ctl_cmd_valid``. The top sends a pass or row clear only while
``sts_busy`` is low, and looks at ``sts_busy`` again only four cycles after a command.
A pass waits until every pixel sent before it has left the vote pipeline, whether its
votes were applied or dropped, so that the four partitions start a pass in the same cycle
and the top takes their beats together. It then sends exactly 64 beats, pairs 0 to 63 in
order, when its upper row is emitted, and none otherwise. A hit's count, sx and sy are 0
when it is not a hit. ``tbl_req`` is one cycle; the partition answers with a one-cycle
``tbl_ack`` and keeps ``tbl_rdata`` until the next access. A row clear, like a pass, acts
after the votes of every pixel sent before it. After reset, and after BIST, the partition
runs its own clear sweep with ``sts_busy`` high. A reset clears every pending flag, as a
frame-start command does. ``bist_done`` is 0 after reset and from ``bist_start`` until
``sts_busy`` falls, and ``bist_fail`` is valid from that fall until the next
``bist_start``. After a reset ``bist_fail`` stays 0 until the next ``bist_start``.

Other bin counts
----------------

``cdm_pkg`` takes ``NUM_BINS`` from the define ``CDM_BINS``, 1, 2 or 3, with 2 when it is not
given. Elaboration stops for any other value. The twelve-bin derivative is built at 3. All
rules above hold with the widths and fields below, where B = ``NUM_BINS``, the design has
4B bins, and BIN_W = 2, 3 or 4 for B = 1, 2 or 3.

.. list-table::
   :header-rows: 1

   * - Item
     - B = 1
     - B = 2
     - B = 3
   * - bin k of partition p, bin b
     - k = p
     - k = 2p + b
     - k = 3p + b
   * - list entry bin field, bits below it to bit 8 are 0
     - 11:10
     - 11:9
     - 11:8
   * - crater table radius class
     - 1:0
     - 2:0
     - 3:0
   * - ``ID``
     - 0x43444D34
     - 0x43444D32
     - 0x43444D33
   * - SRAMs
     - 12
     - 16
     - 20
   * - ``BIST_STATUS`` fail bits
     - 31:20
     - 31:16
     - 31:12
   * - offset table window
     - 0x1000 to 0x17FF
     - 0x1000 to 0x17FF
     - 0x1000 to 0x1FFF
   * - partition ``tbl_addr``
     - 7
     - 7
     - 8
   * - partition ``ret_data``, bin b of column j at bit (Bj + b) * 15
     - 30
     - 60
     - 90
   * - partition ``sts_vote``, ``sts_drop``, ``bist_fail``
     - 1, 1, 2
     - 2, 2, 3
     - 3, 3, 4

The crater class check of the matcher compares a class with a detection's bin in the scale
of the build, so a catalog's classes are in the bin scale of its product and ``ID`` tells
firmware which. The fail bits of ``BIST_STATUS`` start at bit 32 - 4(B + 1) - 4 and follow
the order of the section Registers: partition 0's accumulators by bin, then its offset
table, then partitions 1 to 3, then the detection list, ``TRI_LO``, ``TRI_HI`` and the
crater table. Bits 2 up to the first fail bit read 0.

At B = 3 the offset table window is addressed as follows, and each (partition, direction,
bank) has a 48-bit entry split over two words.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - 11:10
     - partition
   * - 9:4
     - direction
   * - 3
     - bank
   * - 2
     - half: 0 for bins 0 and 1, 1 for bin 2

A half-0 word holds dx of bin 0 in 7:0, dy of bin 0 in 15:8, dx of bin 1 in 23:16 and dy of
bin 1 in 31:24, as at B = 2. A half-1 word holds dx of bin 2 in 7:0 and dy of bin 2 in
15:8; its bits 31:16 are ignored on write and read 0. All 1,024 addresses of the window
are accepted, and 768 words carry data. At the partition, ``tbl_addr`` is {direction, bank,
half}. At B = 1 a table word holds dx and dy of bin 0 in 15:0; bits 31:16 are ignored on
write and read 0.

Firmware written for the base product must change, for the derivative, its table loads to
the window above, its catalog classes to the 12-bin scale, its reading of the list entry's
bin field and of ``BIST_STATUS``, and its check of ``ID``. Nothing else at the ports
changes.
