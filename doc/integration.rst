Integration notes
=================

Fredericia-CDM is delivered as one hard block, ``cdm_top``, with its four ``cdm_voter``
partitions and its 16 SRAMs placed inside it. It takes pixels from the edge filter on its
west edge and APB from the navigation processor on its south edge, and it sends match
records and an interrupt to the processor on its east edge. Its ports and registers are
given in the Interface, and its floorplan and budgets in the specification.

The design is not signed off. The section Open items below lists what is missing.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Layers used
   * - ``cdm_top``
     - 3,413.28 um by 2,438.10 um
     - 8,321,920 um2
     - Metal1 to TopMetal2, signals up to TopMetal1
   * - ``cdm_voter``
     - 1,357.44 um by 914.76 um
     - 1,241,730 um2
     - Metal1 to TopMetal1, signals up to Metal5

The partitions stand in a 2x2 group at the east of the top, with 30 um channels. The north
pair is placed as drawn, with its pins facing the north margin, and the south pair is
mirrored, with its pins facing the south margin.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff/cdm_top/`` and
``build/handoff/cdm_voter/`` once ``make signoff`` has built both levels and run their sign-off.
The partition's views are needed only to rebuild or time the top by level. The same files of
release 1.1 (section Release 1.1), the top built as an ECO and the partition as released, go to
``build/handoff_eco/`` (``make handoff-eco``, which ``make handoff`` runs after release 1.0.1's).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Variants
   * - GDS
     - layout, with the partitions and SRAMs merged into the top
     - one
   * - LEF
     - abstract with pins, obstructions and supply pins
     - one
   * - Liberty
     - timing model at the ports
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - netlist
     - Verilog of the routed design, scan chains stitched
     - one
   * - SPEF
     - extracted parasitics
     - one for each Liberty corner, from the kit's nominal extraction rules
   * - SDC
     - constraints
     - ``func`` and ``shift``
   * - IR maps
     - voltage at every supply pin and wire under the power virus, as CSV and as a picture,
       with the summed drop of each partition instance and the current of each tap
     - one for each rail and level
   * - database
     - routed database and DEF, rebuilt by make
     - one
   * - timing
     - worst paths and a summary of setup, hold, slew, capacitance and fanout, with the pixel
       clock's insertion delay and skew, for each level alone and flat
     - ``func`` and ``shift`` at the slow, typical and fast corners
   * - scan description
     - each chain's scan-in and scan-out ports, clock, length and ordered flops, and the
       test-mode set-up, as JSON, from the routed netlists
     - one for each level
   * - manifest
     - size and SHA-256 checksum of every file, and the commit it was built from
     - one

The block uses every metal layer up to TopMetal2, so the chip routes nothing over it. The table
gives the share of the die that each layer covers in the top's GDS, partitions and memories
included (``layer_use.csv`` of the hand-off, from the layout of ``cdm_top_09_partition_clock_latency``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of the die
     - Use
   * - Metal1
     - 23.0%
     - cell rails and pins, short signal wires
   * - Metal2 to Metal5
     - 11.9% to 14.0%
     - signal and clock wires; partition and memory grids on Metal5
   * - TopMetal1
     - 17.1%
     - supply straps in pairs of 6 um, and the longest signal and clock wires
   * - TopMetal2
     - 66.1%
     - supply straps only, 17 um a rail at a 50 um pitch (68% of the core)

Release 1.1's ECO adds at most 0.2 points to a layer: Metal1 23.1%, Metal2 to Metal5 12.1% to
14.2%, TopMetal1 17.2%, TopMetal2 unchanged (``layer_use.csv`` of ``build/handoff_eco/``, run
``make_signoff_04_release_1_1``).

TopMetal2 stays under the kit's maximum density of 70%. Density was not checked, because the
block is not filled. The chip's fill over the block must therefore add no TopMetal2, and fill
on the other layers must keep to the kit's density rules with the shares above.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Shift mode
     - Notes
   * - ``clk_pix``
     - 115 MHz (8.695 ns)
     - 25 MHz
     - the camera's pixel clock, at the southwest corner
   * - ``clk_apb``
     - 50 MHz (20 ns)
     - 25 MHz
     - asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - at least 16 ``clk_pix`` cycles
     - from the pin
     - asynchronous assertion, released inside the block
   * - ``rst_apb_n``
     - at least 4 ``clk_apb`` cycles
     - from the pin
     - asynchronous assertion, released inside the block

The two clocks need no phase or frequency relation. Both have 250 ps of setup and 50 ps of
hold uncertainty. The block synchronizes the release of each reset in its own clock, so the
chip may drive the resets from any source. What each reset does alone is given in the
Interface, section Resets.

A reset may be asserted and released while its clock is stopped, as happens at power-up
before the camera starts ``clk_pix``. It must then last at least 140 ns for ``rst_pix_n`` and
80 ns for ``rst_apb_n``, and while the clock runs it must also last the cycles given above.
The outputs take their reset values at the assertion, without a clock edge. The pixel domain
leaves reset at the second ``clk_pix`` edge after both the release and the clock's start, and
APB transfers end with PSLVERR until then.

Port budgets
------------

Every top port is registered next to its pin. The budgets below are the external part of
each path, counted from the mean clock arrival at the block's registers. Each port is
timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``func``
     - 3.3 ns
     -
   * - ``apb_*``
     - ``func``
     - 9 ns
     - 9 ns
   * - ``match_*``
     - ``func``
     - 4.2 ns
     - 4.2 ns
   * - every port
     - ``shift``
     - 10 ns
     - 10 ns

The APB slave is APB3 with wait states. A transfer lasts several ``clk_apb`` cycles while
it crosses into ``clk_pix``, so the master must wait for ``apb_pready``. ``match_valid`` and
``match_ready`` are a plain valid and ready pair, and ``match_irq`` is a level.

Clock balance
-------------

``clk_pix`` enters at the southwest corner. Flat across both levels, in run
``cdm_top_09_partition_clock_latency`` at the slow corner, its insertion delay is at most 2.78 ns
and its skew over every register and SRAM clock pin 0.556 ns, both from the pin. The chip must
balance its own registers that exchange data with the block against this insertion delay, and
the port budgets count from the mean clock arrival at the block's port registers. Timed by
level, with the partitions by their Liberty views, the top's own tree gives 2.45 ns of latency
and 0.184 ns of skew, which are estimates for the partitions' part.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - south, at the west corner
     - ``clk_pix``
     - the first 40 um
   * - south
     - ``clk_apb``, ``rst_apb_n``, ``rst_pix_n``, ``apb_*``
     - below the west strip
   * - west
     - ``pix_*``
     - around the middle of the edge
   * - east
     - ``match_*``
     - beside the north margin
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - above the west strip

Signal pins are on Metal3 on the east and west edges and on Metal2 on the north and south
edges. The LEF gives their exact positions.

Power
-----

The block has one supply, VDD at 1.2 V, and ground, VSS. The chip's core grid feeds each
rail at five taps, three on the north edge and two on the south, which the LEF gives as
supply pins. Each tap is a TopMetal2 pin 10 um long and 17 um wide on the outermost strap of
its rail. The taps were 10 um wide up to run ``cdm_top_07_views_with_wires`` and widened with
the straps, which changed the pins that the chip's grid must meet. The currents below are
those of the IR run of ``cdm_top_09_partition_clock_latency`` under the power virus, 113.6 mW at the
typical corner (1.2 V, 25 C), and ``make handoff`` writes them for each rail.

.. list-table::
   :header-rows: 1

   * - Tap
     - Centre (um)
     - VDD centre y (um)
     - VSS centre y (um)
     - VDD current
     - VSS current
   * - north, west
     - x = 568.99
     - 2,416.34
     - 2,391.34
     - 21.2 mA
     - 23.1 mA
   * - north, middle
     - x = 1,706.64
     - 2,416.34
     - 2,391.34
     - 12.0 mA
     - 11.5 mA
   * - north, east
     - x = 2,844.29
     - 2,416.34
     - 2,391.34
     - 12.9 mA
     - 11.6 mA
   * - south, west
     - x = 853.32
     - 16.34
     - 41.34
     - 28.0 mA
     - 28.7 mA
   * - south, east
     - x = 2,559.96
     - 16.34
     - 41.34
     - 20.6 mA
     - 19.9 mA

The five taps of each rail carry 94.7 mA together. The block's own grid holds its static drop
to 0.502% at the taps' ideal supply in that run, and the partition's own drop adds 0.033%, so
any drop of the chip's grid ahead of the taps comes on top of that. These drops are static,
with the SRAMs' typical power, and the partitions' power is given to the top as one figure
each, so they are estimates.

Scan
----

The block has 11 scan chains, ``scan_in[i]`` to ``scan_out[i]``, all shifted at 25 MHz with
``scan_en`` high and ``scan_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - ``clk_pix``
     - partition p holds chains 2p and 2p+1
   * - 8, 9
     - ``clk_pix``
     - the top
   * - 10
     - ``clk_apb``
     - the top

Each chain stays in one clock domain. With ``scan_mode`` high the clock gates are open and
the resets come straight from their pins, so both resets must be held inactive during
shift and capture. ``scan_mode`` must be low in functional use. The SRAMs are not on the
chains and are tested by the block's memory BIST.

Memory BIST
-----------

Every SRAM is tested by March C- from the block's own BIST controllers, one at the top and one
in each partition, which run together. Firmware starts it over APB:

1. Write ``COMMAND`` with bit 2 (``BIST_START``) set. An open frame is dropped and the
   matcher aborted.
2. Wait for ``IRQ_STATUS`` bit 6 (``BIST_DONE``), by polling or by ``match_irq`` with
   ``IRQ_ENABLE`` bit 6 set. In the top bench's run ``bist`` it came 10,797 ``clk_pix``
   cycles after the start (93.9 us at 115 MHz), clear sweep included.
3. Read ``BIST_STATUS``, then write 1 to ``IRQ_STATUS`` bit 6 to clear it.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - Meaning when set
   * - 0
     - BIST has ended (DONE)
   * - 1
     - at least one SRAM failed (FAIL)
   * - 16, 17, 18
     - partition 0: accumulator of bin 0, accumulator of bin 1, offset table
   * - 19 to 27
     - the same three SRAMs of partitions 1, 2 and 3
   * - 28, 29, 30, 31
     - detection list, ``TRI_LO``, ``TRI_HI``, crater table

BIST ends with the clear sweep, so every SRAM is zero afterwards and the tables must be
loaded again. The project's BIST fault bench plants a stuck-at, a transition and a coupling
fault in each SRAM in turn and checks that exactly that SRAM's bit is set.

Firmware after reset
--------------------

After ``rst_pix_n``, firmware brings the block up in this order:

1. Wait until ``STATUS.CLEAR_BUSY`` is 0. Until the pixel domain has left reset an access
   ends with PSLVERR, and while the clear sweep runs every memory window does.
2. Optionally start ``COMMAND.BIST_START`` and wait for ``BIST_DONE``. BIST ends with a
   clear sweep, so it must come before the tables are loaded.
3. Load the offset tables, at least the bank that ``CTRL.BANK`` will select, then
   ``TRI_LO``, ``TRI_HI`` and the crater table.
4. Write ``FRAME_SIZE``, ``THRESHOLD``, ``TOLERANCE`` and ``IRQ_ENABLE``.
5. Set ``CTRL.ENABLE``. Frames are ignored until then.

During operation firmware writes new offsets into the idle bank and switches
``CTRL.BANK``, which acts from the next frame start. An ``rst_apb_n`` alone leaves the pixel
domain running, with its tables and settings kept.

Release 1.1
-----------

Release 1.1 changes only the matcher, as an ECO on the routed layout of release 1.0.1. Its
ports, pins, outline, supplies, clocks and registers stay as they are, so the block drops
into the same place in the chip. Firmware must change with it. The triangle index holds a
new key and a ratio of distances in each slot, firmware places each triangle in one of the
four slots after its home slot (37 * K) mod 512, and each detection sends at most one match
record, which gives code distances in place of the probe position. ``TOLERANCE`` keeps its
fields and also sets the window of keys probed. A catalog or a record parser written for
release 1.0 gives no matches or wrong ones under release 1.1. Firmware reads ``ID``
(0x43444D31 for release 1.0, 0x43444D32 for release 1.1) and writes the catalog format of
that release. The Interface, section Matcher of release 1.1, gives the slot, the placement
and the record, and the specification, section Matcher rules of release 1.1, the rules and
the matcher's time.

Open items
----------

The partition is signed off (run ``cdm_voter_08_stopped_clock_resets``). The top is not: its
bench catches 25 of 30 mutants against a bar of 26, and its other 30 checks pass (run
``cdm_top_08_wide_topmetal2``). Scan test patterns are not delivered, only the chains and their
description. The matcher's catalog match rate and the capacity of its triangle index are open
findings of the design review (L1 and L2). Each open item stands in ``signoff/pending`` with its
figure, and the README's table of targets gives the measured state.
