Resets with the clock stopped
=============================

Run 07 missed the mutant bar with 24 of 30. Its survivors were lost resets of registers that
the clock reloads during a reset, and BIST write enables stuck high. The Interface now allows a
reset while ``clk_pix`` is stopped, as at power-up before the camera runs, states the outputs'
values from the assertion on, and says that ``bist_fail`` stays 0 after a reset until the next
``bist_start`` (section Resets and section Partition ports).

The partition bench has two new runs. ``clock_stop`` takes 151 resets with the clock held low
and ``scan_stop`` 65 with ``scan_mode`` high, from busy states swept over every cycle of a pass,
a row clear, a table access and a BIST. Each reset checks every output a quarter period after
the assertion, before any edge, and again at the release. The layout is that of run 07, and the
IR run's feed points moved to the centres of the top's wider TopMetal2 straps.

Three survivors are now caught, all in ``scan_stop``, where the first edge after the release is
already a functional one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seen as
   * - ``u_address.stage2_ack`` never reset
     - ``tbl_ack`` without a request
   * - bin 0's retire ``pending`` never reset
     - a hit in the first pass after the reset
   * - ``u_bist.check_table`` never reset
     - ``bist_fail`` set with no ``bist_start`` since the reset

With the clock stopped but ``scan_mode`` low, the partition's synchronizer holds it in reset for
two edges with its clock gates open, which reloads each such register, so those mutants stay
hidden there.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 674 s
   PASS  gatesim      18 of 18 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  faults       2 of 2 items passed, 18 s
   SIGNOFF PASS cdm_voter: 30 passed; not applicable: frozen, rebuilt, levels, record

Made at commit 1116b07 with ``make voter-signoff VOTER_SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - mutants, all modules
     - 24 of 30
     - 27 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - lines and branches covered
     - 98.7%, 98.1%
     - 98.7%, 98.1%
   * - setup and hold slack
     - +1.224 ns, +0.056 ns
     - +1.224 ns, +0.056 ns
   * - IR drop, worst rail
     - 0.033%
     - 0.033%
   * - power under the virus
     - 19.08 mW
     - 19.08 mW

Three survivors remain, each traced to the ports. ``pixel_x`` reloads from ``pix_x`` at every
edge and reaches only pipeline stages whose valid flags are reset, so it drives the
accumulator's address only while its enable is low. The write enables of the table's port A
and bin 0's port B, stuck high, turn BIST reads into writes of the data that March C- expects,
which a fault-free memory already holds, and the kit's model writes through. Only a faulty
memory shows these two. The BIST fault bench plants such faults, and with either mutant
applied to a copy of the RTL it misses 16 and 4 of its 65 cases. That bench reaches inside the
design, so it is a check of the project's own and not a sign-off bench.
