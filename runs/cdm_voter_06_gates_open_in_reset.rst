Clock gates open during reset
=============================

The top's netlist runs failed from two of three random starts, alike on the synthesized and the
routed netlist. The same runs of the RTL, started from random values in the simulator, failed in
the same way, so the layout was not the cause:

.. code-block:: text

   ERROR at 99284.8 ns: BIST_STATUS after an idle BIST reads 0x0e380003, expected 0x00000001
   5230000 cdm_top_tb.dut.u_voter1.u_bist FAIL A bin 0 read ac0333af exp 1 addr 03b state 1

A partition's BIST controller was running right after reset, and other runs found counts left in
the accumulators. The partition's reset is low from the start of these runs and its synchronizer
can start at 0, so the reset gives no falling edge inside the partition. Flops behind a closed clock
gate then keep their start state, since they see neither a clock nor a reset edge. Silicon resets
them by level, but the netlist runs of the sign-off command are event driven. The partition's three
clock gates now also open while its reset is low, as the top's gates already did, and the RTL runs
from the same random starts pass.

The partition was rebuilt from synthesis to GDS and signed off again with ``--record``. Every check
passes except the mutants: the rule draws mutants from each expression's text, so the changed
enables gave a new draw, which catches 24 of 30 over all modules. Its survivors are lost resets of
registers that the clock now loads during the 16-cycle minimum reset, and BIST write enables stuck
high, which only a memory with a fault would show. They stand in the pending list.

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 1118 s
   FAIL  mutants      1 of 2 items passed, 1298 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL cdm_voter (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup slack, worst of modes and corners
     - +0.946 ns
     - +1.508 ns
   * - hold slack, worst of modes and corners
     - +0.065 ns
     - +0.064 ns
   * - clock latency, skew, port skew (slow)
     - 1.62 ns, 137 ps, 94 ps
     - 1.50 ns, 168 ps, 108 ps
   * - IR drop, power
     - 0.035%, 19.07 mW
     - 0.037%, 19.02 mW
   * - mutants over all modules
     - 26 of 30
     - 24 of 30, a new draw
