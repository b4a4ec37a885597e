Mutants and coverage on the RTL
===============================

You repeat this run with ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants --out build/rtlfix-function -j 4``. The figures below are from that run on the RTL with the nine root clock gates, the receiver overflow pulse and the early ``LAST`` line fix, at ``LANES`` = 6, before that RTL was committed. It took about 3.5 minutes on 4 cores.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs pass
     - every run
   * - coverage
     - lines 99.06% (1,681 of 1,697), branches 98.53% (672 of 682)
     - 90%
   * - mutants, all modules
     - 28 of 30 caught (93.3%), 1 more proved equivalent and redrawn
     - 85%
   * - mutants, control logic
     - 17 of 20 caught (85%), 92 more set aside by the command's rule for idle RAM pins, unused reads and scan
     - 70%

The ten branches that no run reaches are the serializer's stall (``fire_serializer.sv:232``), the clamp of a slot limit above 512 in ``line_engine.sv:93``, a read mismatch in ``mbist_collar.sv:65``, the too-early ``LAST`` line in ``packet_parser.sv:360`` and six branches of the receiver's overflow pulse in ``rx_frontend.sv`` (lines 52 to 63). The chip bench never overflows the receive FIFO and sends no line too early. Both are run by ``input_events_tb``.

Survivors
---------

Mutants 14, 93, 103 and 105 survive as before, and mutant 15 now falls on the new overflow pulse. The sign-off's own draw cannot see the unit benches and proofs below, so its figures stay as they are.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 14, ``sync_2ff.sv:14``, first stage of the write-pointer synchronizer ``g_sync[3].u_wr_sync`` in ``u_async_fifo`` never reset
     - Proved in ``tests/formal/sync_reset``, which compares ``sync_2ff`` with a copy whose first stage has no reset. Assumed: the input is 0 while the synchronizer's reset is low (the write pointer clears with ``rst_n`` and the receiver is released after the read side, Chinook-NCS specification, section Resets), and one clock edge falls inside the reset (Chinook-NCS interface, section Reset, 50 ns with both clocks running). The outputs are then equal in every cycle after that edge.
   * - 15, ``rx_frontend.sv:53``, ``word_lost || overflow_pending`` stuck at 0, so ``rx_overflow`` never rises
     - Caught by ``input_events_tb``. With the mutant applied to a scratch copy of the RTL the bench fails with 2 errors (``RX_OVERFLOW not set by the first overflow`` and ``by the second overflow``). The chip bench never loses a word.
   * - 93, ``line_engine.sv:84``, ``accept_start`` stuck at 1 in the load of ``density3``
     - Caught by ``line_engine_tb``, which now changes ``mode``, ``gain``, ``first``, ``row_blank`` and ``slot_limit`` right after each start. With the mutant applied to a scratch copy of the RTL the bench fails (15,369 errors), and it passes on the RTL. No chip-level run can catch it, because the shadow ``GAIN`` changes only at a sheet's start, while the engine is idle.
   * - 103, ``align_ctrl.sv:405``, ``line_begin`` stuck at 1 in the load of ``write_tag``
     - Proved in two steps. ``tests/formal/parser_line_num`` proves on ``packet_parser``, with any enable on the payload clock, that outside reset ``line_num`` changes only on the edge that raises ``line_begin``, or on the edge that raises ``line_order`` with ``line_last`` high (a ``LAST`` line that is too early). Reset clears ``line_num`` and ``write_tag`` together. The edge that ends a ``line_begin`` cycle reaches ``align_ctrl``, because ``header_open`` keeps the align clock's request high in the cycle before (Chinook-NCS specification, section Clocks, Enable timing). So ``write_tag`` equals ``line_num[3:0]`` on every edge of the align clock from a ``line_begin`` to the next too-early ``LAST`` line. ``write_tag`` is read only at a ``line_end`` with a good CRC, and after a too-early ``LAST`` line no line is accepted, and so no ``line_end`` comes, until the next sheet's line 0 raises ``line_begin``. Loading it on every edge therefore changes nothing that is read. This last step rests on reading the RTL and the enable rule, not on a proof.
   * - 105, ``resid_ctrl.sv:203``, ``read_issue`` stuck at 1 in ``resid_ren``
     - Neither, so it stays listed. ``resid_men`` is unchanged, so the extra reads fall only on write slots, as a read-through. The wrapper's read flop then loads on the same edge at which ``resid_ctrl`` takes the residual word, so the word it takes is still the one it read. A proof needs a model of the macro's read-through and the line engine around it, which was not written.

Run the proofs with ``sh tests/formal/run_formal.sh`` (Yosys with ``read_slang``, SBY, smtbmc with z3). Both are proved by k-induction in under a second. The script fails on any result other than a finished proof. It was seen to fail with the input assumption removed from the synchronizer proof, with a parser that loads ``line_num`` for every line that is too early, not only a ``LAST`` line, and with the parser proof's earlier property (``line_begin`` alone) on the fixed parser.

Fixed RTL issues
----------------

``input_events_tb`` shows two faults of the first gated RTL. It passes on the changed RTL and is now part of ``sh tests/unit/run_unit.sh``. On scratch copies with one of the two changes taken back, it fails with 1 error (overflow) or with 5 errors (early ``LAST`` line).

.. list-table::
   :header-rows: 1

   * - issue
     - what the bench saw
     - change
   * - A second receiver overflow after a clear was never flagged. ``rx_overflow`` in ``rx_frontend`` stayed high from the first lost word until reset, and ``STATUS[10]`` is set on its rising edge only.
     - ``RX_OVERFLOW not set by the second overflow``
     - ``rx_frontend`` makes ``rx_overflow`` a pulse of two ``clk_rx`` cycles with a gap of at least two, and a word lost during a pulse or its gap raises the next one (Chinook-NCS specification, section Clocks, Crossings). It is still a flop that drives the synchronizer directly.
   * - A ``LAST`` line that was too early was dropped with its flag, so the sheet did not end, and the next line was accepted.
     - line 4 after the ``LAST`` line 3 was accepted, and line 3 never reached ``align_ctrl`` as the last line
     - ``packet_parser`` sets ``last_seen`` and loads ``line_num`` and ``line_last`` for a too-early ``LAST`` line. ``align_ctrl`` takes ``last_line`` from them whenever ``line_last`` is high and the sheet has no last line yet, so no new port is needed. The fields load on the edge that raises ``line_order``, and ``align_ctrl`` takes them on the next edge, which the align gate passes because ``header_open`` was high in the cycle before.

During a long overflow the status flag is set again every four ``clk_rx`` cycles, so a clear holds for a few cycles at most. The fire FIFO's missing overflow flag and the unreached stall branch are written up in Chinook-NCS specification, section Known limitations.

Not run
-------

The mutants were not rerun with another ``--seed``. Gate-level simulation was not part of this run. The ``align_ctrl`` half of the early ``LAST`` line fix was run only in a scratch bench of ``align_ctrl`` alone, and no unit or top-level bench checks it, since ``input_events_tb`` stops at the parser and the reference model has no notion of a line that comes too early.
