Twelve-bin partition: pass start after every pixel's drain
=========================================================

The top bench's case ``pass_lock_step`` showed that a partition could start a pass up to four
cycles after the others. Its wait for the vote pipeline to drain followed the accumulators' stage
flags, which carry only applied votes, so a vote dropped by the window check ended the wait early
in its own partition. The top takes all four partitions' beats on partition 0's valid, so a whole
emitted row of a late or early partition was shifted by two to eight columns (commit 2b166d9,
which gives the failing lines).

The partition now follows every pixel from P2 to P6 in a four-stage shift register, whether its
votes were applied or dropped, and the accumulators' busy outputs are gone. The wait is the same
in all four partitions because they see the same pixels. Its worst case after the last pixel stays
at seven cycles, and the partition bench's pass still takes 82 cycles.

Layout
------

``make voter-route THREADS=8`` at commit 2b166d9 reran every stage from synthesis in about ten
minutes. The SRAM clock lead was set on the routed wires as before (``cdm_voter_3bin_02_sram_lead``).

.. code-block:: text

   clk_pix arrival at the slow corner from the clock port, ns: first and last SRAM clock pin, first and
   last register clock pin
   1.175 1.223 1.295 1.400
   [INFO RSZ-0032] Inserted 883 hold buffers.
   final stage: worst slack max 1.188, worst slack min 0.142

The lead of the first register over the last SRAM clock pin is 0.072 ns, and the span from the
first SRAM clock pin to the last register is 0.225 ns, inside the 0.30 ns budget.

The partition after detailed routing, from the final DEF (``runs/cdm_voter_3bin_routed.png``):

.. image:: cdm_voter_3bin_routed.png
   :width: 480

Sign-off
--------

``make voter-signoff VOTER_SIGNOFF_FLAGS=--record`` on that layout, 929 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        42 of 42 items passed, 129 s
   PASS  bench        12 of 12 items passed, 275 s
   PASS  lvs          11 of 11 items passed, 400 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  gatesim      18 of 18 items passed, 803 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 917 s
           note: survivor 2 (all): rtl/voter_control.sv:130: the case match for 'if (bist_finished) begin' stuck at 1, in the logic of u_control.sweep_address
           note: survivor 9 (all): rtl/cdm_sram_2p.sv:37: u_bist.port_b_wen stuck at 1 at pin B_BIST_WEN of g_bin[0].u_accumulate.u_memory.u_macro
           note: survivor 21 (all): rtl/cdm_voter.sv:183: pixel_x is never reset
   PASS  faults       2 of 2 items passed, 12 s
   SIGNOFF PASS cdm_voter_3bin: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdm_voter_3bin_02_sram_lead``
     - This run
   * - Setup, worst over modes and corners
     - +1.144 ns
     - +1.188 ns
   * - Hold, worst over modes and corners
     - +0.069 ns
     - +0.069 ns
   * - SRAM clock lead and span, routed, slow corner
     - 0.045 ns and 0.229 ns
     - 0.072 ns and 0.225 ns
   * - Hold buffers of the routed repair
     - 847
     - 883
   * - Static IR drop
     - 0.041%
     - 0.036% (0.44 mV)
   * - Power under the virus, typical corner
     - 24.93 mW
     - 25.25 mW
   * - Cells at synthesis
     - 12,336
     - 12,337
   * - Die area
     - 1,798,863 um2
     - 1,798,863 um2

The new shift register moves the draw's numbering: ``pixel_x`` without its reset, survivor 6 of
the first pass, is survivor 21 here, and the other two survivors are those of the first pass. The
partition bench is unchanged, since the case that tells the fault apart needs the four partitions
and runs in the top bench.
