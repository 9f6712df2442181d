Integration notes
=================

This checkout builds and hands off the twelve-bin derivative of Fredericia-CDM, release 2.0: one
hard block, ``cdm_top``, with its four ``cdm_voter`` partitions and its 20 SRAMs placed inside it.
It takes pixels from the edge filter on its west edge and APB from the navigation processor on its
south edge, and it sends match records and an interrupt to the processor on its east edge. Its
ports and registers are given in the Interface, with the derivative's widths and fields in its
section Other bin counts, and its floorplan and budgets in the specification, section Twelve-bin
derivative.

Every section up to Open items describes the derivative, as ``make signoff`` and ``make handoff``
build it from this checkout. Figures of the partition come from run
``cdm_voter_3bin_03_pixel_drain`` and those of the top from run ``cdm_top_3bin_04_handover_mends``,
unless another run is named. Release 2.0 (commit 7c2b891) rebuilt both levels from a clean
checkout to the same layouts and wrote the hand-off (run ``make_signoff_06_release_2_0``). Where a
section holds for both products it says so. The base product, with eight bins and 16 SRAMs
(releases 1.0, 1.0.1 and 1.1), is built from its release commits, and the section Base product
gives its figures.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Layers used
   * - ``cdm_top``
     - 3,931.68 um by 2,808.54 um
     - 11,042,281 um2
     - Metal1 to TopMetal2, signals up to TopMetal1
   * - ``cdm_voter``
     - 1,635.36 um by 1,099.98 um
     - 1,798,863 um2
     - Metal1 to TopMetal1, signals up to Metal5

The partitions stand in a 2x2 group at the east of the top. ``u_voter0`` and ``u_voter1`` form
the north pair, placed as drawn with their pins facing the north margin, and ``u_voter2`` and
``u_voter3`` the south pair, mirrored, with their pins facing the south margin. The channels are
29.76 um wide between the columns and 26.46 um between the rows.

Hand-off views
--------------

``make signoff`` builds both levels from the RTL to GDS, runs the sign-off on the partition and
then on the top, and runs the project's own checks. ``make handoff`` then collects the views into
``build/handoff_3bin/cdm_voter/`` and ``build/handoff_3bin/cdm_top/``, from each level's final
database and sign-off run. The partition's views are needed only to rebuild or time the top by
level. There is no other hand-off target. Release 2.0's hand-off holds 130 files.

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
     - voltage at every supply pin and wire under the power virus, as CSV and as a picture
     - one for each rail and level
   * - IR tables, top only
     - summed drop of each partition instance at 1.25 times the power
       (``ir/partition_drop.csv``), and the current of each tap (``ir/VDD.taps.csv``,
       ``ir/VSS.taps.csv``)
     - one
   * - database
     - routed database and DEF, rebuilt by make
     - one
   * - timing
     - worst paths and a summary of setup, hold, slew, capacitance and fanout, with the pixel
       clock's insertion delay and skew, for each level alone, and flat in the top's folder
     - ``func`` and ``shift`` at the slow, typical and fast corners
   * - scan description
     - each chain's scan-in and scan-out ports, clock, length and ordered flops, and the
       test-mode set-up, as JSON, from the routed netlists
     - one for each level
   * - layer shares, top only
     - each metal layer's share of the die (``layer_use.csv``)
     - one
   * - manifest
     - size and SHA-256 checksum of every file, and the commit it was built from
       (``manifest.txt``)
     - one

The block uses every metal layer up to TopMetal2, so the chip routes nothing over it. The table
gives the share of the die that each layer covers in the top's GDS, partitions and memories
included (release 2.0's ``layer_use.csv``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of the die
     - Use
   * - Metal1
     - 23.3%
     - cell rails and pins, short signal wires
   * - Metal2, Metal3, Metal4
     - 12.3%, 14.6%, 14.9%
     - signal and clock wires
   * - Metal5
     - 13.1%
     - signal and clock wires, and the partition and memory grids
   * - TopMetal1
     - 40.7%
     - supply straps, and the longest signal and clock wires
   * - TopMetal2
     - 66.9%
     - supply straps only

TopMetal2 stays under the kit's maximum density of 70%. Density was not checked, because the
block is not filled. The chip's fill over the block must therefore add no TopMetal2, and fill
on the other layers must keep to the kit's density rules with the shares above.

Clocks and resets
-----------------

This section holds for both products.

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
     - at least 16 ``clk_pix`` cycles and 3 ``clk_apb`` cycles
     - from the pin
     - asynchronous assertion, released inside the block
   * - ``rst_apb_n``
     - at least 4 ``clk_apb`` cycles and 3 ``clk_pix`` cycles
     - from the pin
     - asynchronous assertion, released inside the block

The two clocks need no phase or frequency relation. Both have 250 ps of setup and 50 ps of
hold uncertainty. The block synchronizes the release of each reset in its own clock, so the
chip may drive the resets from any source. What each reset does alone is given in the
Interface, section Resets.

A reset may be asserted and released while its clock is stopped, as happens at power-up
before the camera starts ``clk_pix``. It must then last at least 140 ns for ``rst_pix_n`` and
80 ns for ``rst_apb_n``, and while the clocks run it must also last the cycles given above.
The outputs take their reset values at the assertion, without a clock edge. The pixel domain
leaves reset at the second ``clk_pix`` edge after both the release and the clock's start, and
APB transfers end with PSLVERR until then.

Port budgets
------------

This section holds for both products. Every top port is registered next to its pin. The
budgets below are the external part of each path, counted from the mean clock arrival at the
block's registers, all of them and not only those at the ports, as the SDC sets them. Each port
is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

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

The figures are ``clk_pix`` arrivals at the slow corner on the sign-off's parasitics, from the
top's clock pin unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - flat insertion delay, worst
     - 3.23 ns (limit 5.1 ns)
     - ``cdm_top_3bin_04_handover_mends``
   * - flat skew over every register and SRAM clock pin
     - 0.406 ns (limit 0.7 ns)
     - ``cdm_top_3bin_04_handover_mends``
   * - partition clock pins
     - 1.875 ns (``u_voter1``) to 1.919 ns (``u_voter2``), 0.044 ns apart
     - ``cdm_top_3bin_04_handover_mends``
   * - inside a partition, from its clock pin
     - first SRAM clock pin 1.175 ns, last register 1.400 ns, span 0.225 ns
     - ``cdm_voter_3bin_03_pixel_drain``
   * - the four partitions' windows
     - 3.050 ns to 3.319 ns
     - ``cdm_top_3bin_04_handover_mends``
   * - the top's own registers and SRAMs
     - 2.825 ns to 3.149 ns and 2.899 ns to 2.943 ns
     - ``cdm_top_3bin_04_handover_mends``

The chip must balance its own registers that exchange data with the block against the 3.23 ns
insertion delay. The port budgets count from the mean arrival over all of the block's
registers, as the section Port budgets gives.

Pin sides
---------

The top has 160 signal pins and five supply pins a rail. Its signal pins are on Metal3 on the
east and west edges and on Metal2 on the north and south edges. The LEF gives their exact
positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
   * - south
     - ``clk_pix``
     - 1
     - x = 39.84
   * - south
     - ``clk_apb``, ``rst_apb_n``, ``rst_pix_n``, ``apb_*``
     - 88
     - x = 60.00 to 492.00
   * - south
     - ``VDD``, ``VSS``
     - 2 each
     - x = 982.92 and 2,948.76
   * - west
     - ``pix_*``
     - 12
     - y = 1,304.94 to 1,504.02
   * - east
     - ``match_*``
     - 35
     - y = 2,538.06 to 2,718.66
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 24
     - x = 20.64 to 498.72
   * - north
     - ``VDD``, ``VSS``
     - 3 each
     - x = 655.41, 1,965.84 and 3,276.27

The partition's 262 signal pins are all on its north edge, on Metal4 at a 3.36 um pitch, in the
order of the table (LEF of the partition). Its abstract blocks Metal1 to Metal5 over the whole
outline and leaves TopMetal1 free between its supply straps, where the top routes signals across
the partitions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Position x (um)
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 6
     - 721.92 to 738.72
   * - ``bist_start``, ``bist_done``, ``bist_fail[3:0]``
     - 6
     - 742.08 to 758.88
   * - ``rst_pix_n``
     - 1
     - 762.24
   * - ``tbl_*``
     - 75
     - 765.60 to 1,014.24
   * - ``pix_*``
     - 28
     - 1,017.60 to 1,108.32
   * - ``clk_pix``
     - 1
     - 1,111.68
   * - ``ctl_*``
     - 41
     - 1,115.04 to 1,249.44
   * - ``sts_*``
     - 7
     - 1,252.80 to 1,272.96
   * - ``ret_*``
     - 97
     - 1,276.32 to 1,598.88

Power
-----

The block has one supply, VDD at 1.2 V, and ground, VSS. The chip's core grid feeds each rail of
the top at five taps, three on the north edge and two on the south, which the LEF gives as supply
pins. Each tap is a TopMetal2 pin 10 um long and 17 um wide on the outermost TopMetal2 strap of
its rail, at a sixth, a half and five sixths of the die's width on the north edge and at a quarter
and three quarters on the south. The currents are those of the top's IR run under the power
virus, 141.28 mW at the typical corner (1.2 V, 25 C), from release 2.0's ``ir/*.taps.csv``.

.. list-table::
   :header-rows: 1

   * - Tap
     - Centre x (um)
     - VDD centre y (um)
     - VSS centre y (um)
     - VDD current
     - VSS current
   * - north, west
     - 655.41
     - 2,766.34
     - 2,791.34
     - 23.37 mA
     - 24.65 mA
   * - north, middle
     - 1,965.84
     - 2,766.34
     - 2,791.34
     - 19.07 mA
     - 18.25 mA
   * - north, east
     - 3,276.27
     - 2,766.34
     - 2,791.34
     - 19.42 mA
     - 18.18 mA
   * - south, west
     - 982.92
     - 16.34
     - 41.34
     - 29.67 mA
     - 30.76 mA
   * - south, east
     - 2,948.76
     - 16.34
     - 41.34
     - 26.19 mA
     - 25.89 mA

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Supply wires
   * - ``cdm_top``
     - TopMetal2
     - horizontal straps 17 um wide, 56 a rail at a 50 um pitch, joined to the TopMetal1 straps
       and to the partitions' supply pins where they cross
   * - ``cdm_top``
     - TopMetal1
     - vertical pairs of 6 um straps 3 um apart at a 50.01 um pitch, interrupted by the
       partitions and widened to 12 um in the margins and the west strip
   * - ``cdm_top``
     - Metal5
     - straps 2 um wide at a 15 um pitch over the top's four SRAMs
   * - ``cdm_voter``
     - TopMetal1
     - vertical straps 4 um wide at a 75.6 um pitch over the whole height, 22 of VDD and 21 of
       VSS, which are its supply pins
   * - ``cdm_voter``
     - Metal5
     - straps 1.8 um wide at a 10 um pitch over its four SRAMs
   * - both
     - Metal1
     - rails 0.44 um wide along the cell rows

The IR limit is 2% of the supply, 24 mV, at 1.25 times the power-virus power, for the sum of
both levels' drops at each partition. The specification shares it as 1.0% for the top's grid and
0.6% inside a partition at the virus power, 1.25% and 0.75% at 1.25 times. The top's grid was
analysed with ideal supplies at its five taps a rail, and the partition with ideal supplies at
484 points of VDD and 441 of VSS, where the top's TopMetal2 straps cross its TopMetal1 straps. Any
drop of the chip's grid ahead of the taps comes on top of these.

.. list-table::
   :header-rows: 1

   * - Static drop under the power virus
     - Share
     - Measured
     - Run
   * - top grid, taps to the partition pins
     - 1.0% (12 mV)
     - 0.263% (3.15 mV) on VSS, 0.251% (3.01 mV) on VDD
     - ``cdm_top_3bin_04_handover_mends``
   * - partition, its pins to its cells
     - 0.6% (7.2 mV)
     - 0.036% (0.44 mV) on VSS, 0.036% (0.43 mV) on VDD
     - ``cdm_voter_3bin_03_pixel_drain``
   * - sum at the worst partition pins (``u_voter3``, VDD)
     - 1.6% (19.2 mV)
     - 3.40 mV, and 4.25 mV at 1.25 times the power against 24 mV
     - ``cdm_top_3bin_04_handover_mends``

Under the power virus at the typical corner a partition draws 25.25 mW (run
``cdm_voter_3bin_03_pixel_drain``) and the top with its four partitions 141.3 mW (run
``cdm_top_3bin_04_handover_mends``). The top counts each partition at the 25.25 mW of its own
run, and the drops are static, with the SRAMs' typical power, so the top's power and the drops
are estimates.

Scan
----

The block has 11 scan chains, ``scan_in[i]`` to ``scan_out[i]``, all shifted at 25 MHz with
``scan_en`` high and ``scan_mode`` high. Every chain was shifted through on the final netlists in
run ``cdm_top_3bin_04_handover_mends``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - ``clk_pix``
     - 2,567 each. ``u_voterP`` holds chains 2P and 2P+1 as its own chains 0 and 1, which
       take its flops west and east of the median
   * - 8
     - ``clk_pix``
     - 2,962 of the top
   * - 9
     - ``clk_pix``
     - 2,963 of the top
   * - 10
     - ``clk_apb``
     - 140 of the top

Each chain stays in one clock domain. With ``scan_mode`` high the clock gates are open and
the resets come straight from their pins, so both resets must be held inactive during
shift and capture. ``scan_mode`` must be low in functional use. The SRAMs are not on the
chains and are tested by the block's memory BIST.

Memory BIST
-----------

Every one of the 20 SRAMs is tested by March C- from the block's own BIST controllers, one at the
top and one in each partition, which run together. Firmware starts it over APB:

1. Write ``COMMAND`` with bit 2 (``BIST_START``) set. An open frame or a running flush is
   dropped, with no ``FRAME_DONE``, and the matcher is aborted.
2. Wait for ``IRQ_STATUS`` bit 6 (``BIST_DONE``), by polling or by ``match_irq`` with
   ``IRQ_ENABLE`` bit 6 set. In the top bench's case ``bist`` on the final netlists it came
   10,797 ``clk_pix`` cycles after the start (93.9 us at 115 MHz), clear sweep included.
3. Read ``BIST_STATUS``, then write 1 to ``IRQ_STATUS`` bit 6 to clear it.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - Meaning when set
   * - 0
     - BIST has ended (DONE)
   * - 1
     - at least one SRAM failed (FAIL)
   * - 2 to 11
     - read 0
   * - 12, 13, 14, 15
     - partition 0: accumulators of bins 0, 1 and 2, offset table
   * - 16 to 27
     - the same four SRAMs of partitions 1, 2 and 3
   * - 28, 29, 30, 31
     - detection list, ``TRI_LO``, ``TRI_HI``, crater table

BIST ends with the clear sweep, so every SRAM is zero afterwards and the tables must be
loaded again. The BIST fault check on the final netlists planted a stuck-at fault in each SRAM in
turn, and each of the 20 runs set exactly that SRAM's bit, with DONE and FAIL. A fault-free run
passed.

Firmware after reset
--------------------

This section holds for both products. After ``rst_pix_n``, firmware brings the block up in this
order:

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

Firmware from release 1.1
-------------------------

Firmware of release 1.1 must change as the table gives (Interface, section Other bin counts).
Nothing else at the ports changes, and the triangle index slot, the placement of triangles and
the match record stay those of release 1.1. Bin k = 3p + b is bin b of partition p and covers rim
radii of 8 + 4k to 12 + 4k pixels (specification, section Twelve-bin derivative). Firmware should
read ``ID`` and load the tables and catalog of that product.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Twelve-bin derivative
   * - ``ID``
     - 0x43444D32
     - 0x43444D33
   * - bin field of a detection list entry
     - bits 11:9
     - bits 11:8
   * - crater table radius class
     - bits 2:0, 8-bin scale
     - bits 3:0, 12-bin scale
   * - ``BIST_STATUS`` fail bits
     - 31:16
     - 31:12
   * - offset table window
     - 0x1000 to 0x17FF
     - 0x1000 to 0x1FFF
   * - offset table address bits
     - 10:9 partition, 8:3 direction, 2 bank
     - 11:10 partition, 9:4 direction, 3 bank, 2 half
   * - offset table words
     - one word for bins 0 and 1
     - half 0 as at release 1.1, half 1 with dx of bin 2 in 7:0 and dy of bin 2 in 15:8

In a half-1 word bits 31:16 are ignored on write and read 0. All 1,024 addresses of the window
are accepted, and 768 of them carry data.

Open items
----------

Both levels of the derivative give SIGNOFF PASS, the partition in run
``cdm_voter_3bin_03_pixel_drain`` and the top in run ``cdm_top_3bin_04_handover_mends``, with
every check passed, and release 2.0 passed the sign-off with the release bars at both levels
(run ``make_signoff_06_release_2_0``). These stay open:

- Flat timing across both levels meets setup by 0.092 ns, which passes the limit of 0 but not
  the aim of 0.1 ns, and hold by 0.058 ns.
- The top's earliest registers, in the match path, arrive 0.225 ns before the partitions' clock
  window against the 0.1 ns that the derivative's clock budget allows.
- Scan test patterns are not delivered, only the chains and their description.
- The matcher's catalog match rate and the capacity of its triangle index are open findings of
  the design review (L1 and L2).

The README's table of targets gives the measured state of every target.

Base product
------------

The base product has two bins in each partition, eight in all, and 16 SRAMs. Its releases 1.0
(dfaeca6), 1.0.1 (5d0af08) and 1.1 (3088d4e) are built from their commits by ``make signoff`` and
``make handoff`` there. Its ports, clocks, resets, port budgets, scan chain numbering, BIST
procedure and bring-up order are those given above. The tables below describe release 1.0.1's
layout (run ``cdm_top_09_partition_clock_latency``), on which release 1.1's ECO is built, unless
they name another run.

Outline and hand-off
~~~~~~~~~~~~~~~~~~~~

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

The partitions stand as in the derivative, with 30 um channels. At the base product's release
commits ``make handoff`` collects the views of the section Hand-off views into
``build/handoff/cdm_top/`` and ``build/handoff/cdm_voter/``, release 1.0's without layer shares. At
release 1.1's commit it also collects the same files of release 1.1's top, built as an ECO, into
``build/handoff_eco/`` by the target ``make handoff-eco``, which exists only at that commit.

Layer shares of the top's GDS (``layer_use.csv`` of release 1.0.1's hand-off): Metal1 23.0%,
Metal2 to Metal5 11.9% to 14.0%, TopMetal1 17.1%, TopMetal2 66.1%. Release 1.1's ECO adds at most
0.2 points to a layer: Metal1 23.1%, Metal2 to Metal5 12.1% to 14.2%, TopMetal1 17.2%, TopMetal2
unchanged (run ``make_signoff_04_release_1_1``).

Clock, pins and power
~~~~~~~~~~~~~~~~~~~~~

Flat across both levels at the slow corner, the insertion delay of ``clk_pix`` is at most 2.78 ns
and its skew over every register and SRAM clock pin 0.556 ns, both from the pin. The pins lie on
the same edges and layers as the derivative's, at the positions of the base product's LEF.

Each rail has five taps, TopMetal2 pins 10 um long and 17 um wide, with these currents under the
power virus at 113.6 mW (typical corner):

.. list-table::
   :header-rows: 1

   * - Tap
     - Centre x (um)
     - VDD centre y (um)
     - VSS centre y (um)
     - VDD current
     - VSS current
   * - north, west
     - 568.99
     - 2,416.34
     - 2,391.34
     - 21.2 mA
     - 23.1 mA
   * - north, middle
     - 1,706.64
     - 2,416.34
     - 2,391.34
     - 12.0 mA
     - 11.5 mA
   * - north, east
     - 2,844.29
     - 2,416.34
     - 2,391.34
     - 12.9 mA
     - 11.6 mA
   * - south, west
     - 853.32
     - 16.34
     - 41.34
     - 28.0 mA
     - 28.7 mA
   * - south, east
     - 2,559.96
     - 16.34
     - 41.34
     - 20.6 mA
     - 19.9 mA

The top's grid holds its static drop to 0.502% at the taps' ideal supply, and the partition's own
drop adds 0.033%.

Memory BIST map
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - Meaning when set
   * - 0
     - BIST has ended (DONE)
   * - 1
     - at least one SRAM failed (FAIL)
   * - 2 to 15
     - read 0
   * - 16, 17, 18
     - partition 0: accumulator of bin 0, accumulator of bin 1, offset table
   * - 19 to 27
     - the same three SRAMs of partitions 1, 2 and 3
   * - 28, 29, 30, 31
     - detection list, ``TRI_LO``, ``TRI_HI``, crater table

Release 1.1
~~~~~~~~~~~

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

Open items of the base product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base product is not signed off. Its partition gives SIGNOFF PASS (run
``cdm_voter_08_stopped_clock_resets``). Its top gives SIGNOFF OPEN at release 1.0.1 (run
``cdm_top_09_partition_clock_latency``), and release 1.1's top SIGNOFF OPEN with the sign-off's
own bars and SIGNOFF FAIL with the release bars (run ``make_signoff_04_release_1_1``): in each,
the bench catches 25 of 30 mutants against a bar of 26 and every other check passes. The first
sign-off of release 1.1's ECO failed the electrical check on one slew, 7 ps over its limit at the
fast corner (run ``cdm_top_eco_01``), and the released ECO passes it (run ``cdm_top_eco_02``).
Releases 1.0 to 1.1 carry the four faults at the ports that release 2.0 mends (README, section
Releases). Each open
item stands in the release's ``signoff/pending`` with its figure.
