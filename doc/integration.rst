Integration notes
=================

Fredericia-CDM is delivered as one hard block, ``cdm_top``, with its four ``cdm_voter``
partitions and its 16 SRAMs placed inside it. It takes pixels from the edge filter on its
west edge and APB from the navigation processor on its south edge, and it sends match
records and an interrupt to the processor on its east edge. Its ports and registers are
given in the Interface, and its floorplan and budgets in the specification.

The design is not signed off. The section Open items below lists what is missing.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff/cdm_top/`` and
``build/handoff/cdm_voter/`` once ``make signoff`` has built both levels and run their sign-off.
The partition's views are needed only to rebuild or time the top by level.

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
     - voltage at every supply pin and wire under the power virus, as CSV
     - one for each rail and level

The block uses every metal layer up to TopMetal2, so the chip routes nothing over it.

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
its rail. The taps were 10 um wide up to run ``cdm_top_07_views_with_wires``, and widened
with the straps.
The block's own grid holds its static drop to 1.6% at the measured power-virus power, so
any drop of the chip's grid ahead of the taps comes on top of that.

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

Open items
----------

Both levels pass every check of their sign-off runs but the mutant scores of their testbenches,
so the design is not signed off. Scan test patterns are not delivered, only the chains. The
matcher's catalog match rate and the capacity of its triangle index are open findings of the
design review (L1 and L2). Each open item stands in ``signoff/pending`` with its figure, and
the README's table of targets gives the measured state.
