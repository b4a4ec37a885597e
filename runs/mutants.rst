Mutants and coverage on the RTL
===============================

Phase cap by the line's totals
------------------------------

The RTL of the phase cap change was run with ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants``, first on commit eed623f (``--out /var/cache/trial27f``: bench 16 of 16 items, lines 99.56%, branches 99.29%, mutants 27 of 30 caught, control mutants 19 of 20) and again on commit ec4087a, whose deciders step their balances a cycle later (``--out /var/cache/trial27f2``): bench 16 of 16 items, lines 99.56%, branches 99.30%, mutants 27 of 30 caught (90%, bar 85%), control mutants 18 of 20 (90%, bar 70%). The draw changed with the new code. The survivors of the second run are the kinds answered below for the repaired RTL, under new numbers; the first run's were 4, 16 and 22 and control 108, the same kinds. On commit 2f6dd1e, whose deciders start at ``(T x R[t mod 8]) >> 3``, ``make function_ci`` (``--out build/signoff-function``) gave the same figures and the same survivors: 4, 15 and 22, and control 105 and 108.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - 4, ``group_gate.sv:21``, the clock into ``u_drive`` of ``u_resid_ram.g_dout[3]`` inverted
     - Caught by ``tests/unit/sram_read_tb.sv``, as in the group gate draw below.
   * - 15, ``sync_2ff.sv:14``, the first stage of a write pointer synchronizer in ``async_fifo`` never reset
     - Proved by ``tests/formal/sync_reset``.
   * - 22, ``clock_gate.sv:10``, ``SCE`` of ``u_free_gate`` stuck at 1
     - Equivalent. The free gate's ``GATE`` is tied high.
   * - 105 (control), ``align_ctrl.sv:586``, ``line_begin`` stuck at 1 in ``write_tag``
     - Proved by ``tests/formal/align_write_tag``: ``write_tag`` equals the low bits of ``line_num`` whenever a line ends.
   * - 108 (control), ``resid_ctrl.sv:218``, ``read_issue`` stuck at 1 in ``resid_ren``
     - Caught by ``resid_ctrl_tb``.

Release 1.2 repairs
-------------------

The repaired RTL (commit a7ab712) was run with ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut_tb1 -j 4``: bench 12 of 12 runs, lines 99.65%, branches 99.40%, mutants 26 of 30 caught (86.7%, bar 85%), control mutants 18 of 20 (90%, bar 70%). The draw changed with the text of ``packet_parser`` and ``phase_cap``. The first run on the repaired RTL, before the last two tests (``build/signoff/function1``), caught 24 of 30 and failed the bar. Its new survivors were 3 and 16, and each got a test in the ``errors`` run (below).

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - 3, ``packet_parser.sv:368``, bit 3 of ``state`` read as 0 in ``state == HEAD1``, so ``DISCARD`` acts as ``HEAD1``
     - Caught by the ``errors`` run: a status clear with a wrong header CRC, followed in the same packet by a word and 16'hFFFF, must leave ``HDR_ERROR`` set (the mutant takes the clear); a map header likewise must not set ``MAP_ERROR``.
   * - 16, ``rx_frontend.sv:53``, ``rx_overflow`` never rises
     - Caught by the ``errors`` run: ``sys_clk`` is held low for about 271 ns during a 36-word map packet, and ``RX_OVERFLOW`` must be set. ``input_events_tb`` catches it too.
   * - 4, ``group_gate.sv:21``, the clock into ``u_drive`` of ``u_resid_ram.g_dout[3]`` inverted
     - Caught by ``tests/unit/sram_read_tb.sv``, as in the group gate draw below.
   * - 7, ``phase_cap.sv:59``, ``visit`` of one position stuck at 1
     - Equivalent at the pins, by reading the RTL. ``visit`` only enables the position's credit gate. The credit changes only on a restart or when ``wants`` and ``open`` are both 1, and ``wants`` comes from a separate chain that is set only on a real visit, so a gate that passes every edge loads the same values. Its proof in the sign-off command was undecided within its time limit, and no unit bench watches the gate's enable.
   * - 15, ``sync_2ff.sv:14``, a synchronizer's first stage never reset
     - Proved by ``tests/formal/sync_reset``.
   * - 21, ``clock_gate.sv:10``, ``SCE`` of ``u_free_gate`` stuck at 1
     - Equivalent. The free gate's ``GATE`` is tied high.
   * - 105 (control), ``align_ctrl.sv:496``, ``line_begin`` stuck at 1 in ``write_tag``
     - Proved by ``tests/formal/align_write_tag``: ``write_tag`` equals the low bits of ``line_num`` whenever a line ends.
   * - 109 (control), ``resid_ctrl.sv:218``, ``read_issue`` stuck at 1 in ``resid_ren``
     - Caught by ``resid_ctrl_tb``.

A weakness of the overflow test: if ``sys_clk`` stays stopped until the receiver's loss pulses have ended, ``RX_OVERFLOW`` is never set, since the pulses run on ``rx_clk`` and a stopped ``sys_clk`` cannot sample them. The interface says the flag is set whenever a word is lost. The test restarts ``sys_clk`` during the packet and so does not cover that case. It is listed in the README.

Release 1.2, group gates
------------------------

The RTL with the 146 group gates (commit ed250b4) was run with ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants --out build/signoff-function12 -j 4`` in about 4.5 minutes: bench 12 of 12 runs, lines 99.07%, branches 98.49%, mutants 26 of 30 caught (86.7%, bar 85%), control mutants 19 of 20 (95%, bar 70%). The draw is the command's own for this RTL, so its numbers differ from release 1.1's.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - 4, ``group_gate.sv:21``, the clock into ``u_drive`` of ``u_resid_ram.g_dout[3]`` inverted, so those 16 read-data flops load on the falling edge
     - Caught by ``tests/unit/sram_read_tb.sv``, whose SRAM model gives the read data 6.4 ns after the clock (the slow corner's clock-to-output). The falling edge at 4.25 ns then captures unknown data: ``make sram_read_bad_inputs`` shows the bench failing on a scratch copy with this change (9,185 errors) and on one with a gate's enable tied high. In the chip bench's zero-delay SRAM model the data is already settled at the falling edge, so the bench cannot see it.
   * - 15, ``sync_2ff.sv:14``, a synchronizer's first stage never reset
     - Proved by ``tests/formal/sync_reset``, as mutant 14 of release 1.1 (below).
   * - 16, ``rx_frontend.sv:53``, ``rx_overflow`` never rises
     - Caught by ``input_events_tb``, as mutant 15 of release 1.1 (below).
   * - 21, ``clock_gate.sv:10``, ``SCE`` of ``u_free_gate`` stuck at 1
     - Equivalent. The free gate's ``GATE`` is tied high, so the gate passes every edge whatever ``SCE`` is.
   * - 106 (control), ``resid_ctrl.sv:218``, ``read_issue`` stuck at 1 in ``resid_ren``
     - Caught by ``resid_ctrl_tb``, as mutant 105 of release 1.1 (below).

The sections below are release 1.1's.

You repeat this run with ``signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants --out build/rtlfix-function -j 4``. The figures below are from that run on the RTL with the nine root clock gates, the receiver overflow pulse and the early ``LAST`` line fix, at ``LANES`` = 6, before that RTL was committed. It took about 3.5 minutes on 4 cores. The same command was run again on commit a8d5998, with the unit benches and proofs described below and an ``--out`` folder of its own. It gave the same figures and the same survivors in 3 minutes 21 seconds.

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
     - 28 of 30 caught (93.3%), 1 more (mutant 20) proved equivalent and redrawn
     - 85%
   * - mutants, control logic
     - 17 of 20 caught (85%), 1 more (mutant 92, ``resid_men`` stuck at 1) set aside by the command's rule for idle RAM pins, unused reads and scan, and redrawn
     - 70%

The ten branches that no run reaches are the serializer's stall (``fire_serializer.sv:232``), the clamp of a slot limit above 512 in ``line_engine.sv:93``, a read mismatch in ``mbist_collar.sv:65``, the too-early ``LAST`` line in ``packet_parser.sv:360`` and six branches of the receiver's overflow pulse in ``rx_frontend.sv`` (lines 52 to 63). The chip bench never overflows the receive FIFO and sends no line too early. Both are run by ``input_events_tb``, and the line that comes too early also by ``sheet_end_tb``.

Survivors
---------

Mutants 14, 93, 103 and 105 survive as before, and mutant 15 now falls on the new overflow pulse. The sign-off's own draw cannot see the unit benches and proofs below, so its figures stay as they are. Every scratch copy named below is a copy of the RTL with one change, kept outside the repository.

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
     - Proved in ``tests/formal/align_write_tag`` on ``packet_parser`` and ``align_ctrl`` together. A flop in the proof loads ``line_num[3:0]`` on every edge of the align clock, as ``write_tag`` does with the mutant. The proof shows that this flop equals ``write_tag`` whenever a ``line_end`` with a good CRC writes the tag into the slot table, so the slot table is the same with the mutant. It also shows that both equal ``line_num[3:0]`` from the cycle after ``line_begin`` to the line's ``line_end``, which makes the proof inductive. Assumed: a reset has been applied, the root clock runs, the payload clock has any enable, and the align clock is enabled at least by the chip's request (``align_busy | header_open | line_open``, registered and latched as in ``clock_reset``, Chinook-NCS specification, section Clocks, Enable timing). Every other input is free, including the FIFO words, the offsets, the ticks and the data from the engine, the serializer and the SRAMs. On a scratch copy with the mutant applied, the flop equals ``write_tag`` in every cycle. The proof fails with ``header_open`` left out of the align request, and with a scratch parser that loads ``line_num`` on the edge after ``line_begin``. In both cases a bounded run of 40 steps finds a trace from reset in which ``write_tag`` still holds line 0's number in the cycle after line 1's ``line_begin``. Only one step rests on reading the RTL, which is that ``write_tag`` has no reader but the slot table write (``align_ctrl.sv:443``). ``parser_line_num`` is no longer needed for this mutant.
   * - 105, ``resid_ctrl.sv:203``, ``read_issue`` stuck at 1 in ``resid_ren``
     - Caught by ``resid_ctrl_tb``, and by ``line_engine_tb``, which the earlier answer overlooked. ``resid_men`` is unchanged, so with the residual in use every write also has ``ren`` high, and the macro makes it a write-through read. The residual SRAM reads on even cycles of the line and writes on odd ones (Chinook-NCS specification, section Memories). ``resid_ctrl_tb`` runs ``resid_ctrl`` with the SRAM wrapper and the kit's behavioural model of the macro, and checks that every access keeps to its slot, that a line reads each word once (none when the residual is not used) and writes each word once, and that no write reads the macro. It also checks every lane's residual against the value written in the line before. With the mutant applied to a scratch copy, ``resid_ctrl_tb`` fails with 3,072 errors (``write to word 0 also reads the macro``, 512 in each of the six lines that use the residual), and ``line_engine_tb`` fails with 8,192 errors (``residual read and write together``). Both pass on the RTL. The lane residuals stay correct with the mutant, because the wrapper's read flop loads the write-through word on the edge at which ``resid_ctrl`` takes the word it read, so no chip-level run can catch it.

Run the proofs with ``sh tests/formal/run_formal.sh`` (Yosys with ``read_slang``, SBY, smtbmc with z3). All three are proved by k-induction, ``align_write_tag`` in about 3 seconds and the other two in under a second. The script fails on any result other than a finished proof. It was seen to fail with the input assumption removed from the synchronizer proof, with a parser that loads ``line_num`` for every line that is too early, not only a ``LAST`` line, and with the parser proof's earlier property (``line_begin`` alone) on the fixed parser.

Fixed RTL faults
----------------

``input_events_tb`` shows two faults of the first gated RTL. It passes on the changed RTL and is now part of ``sh tests/unit/run_unit.sh``. On scratch copies with one of the two changes taken back, it fails with 1 error (overflow) or with 5 errors (early ``LAST`` line).

.. list-table::
   :header-rows: 1

   * - fault
     - what the bench saw
     - change
   * - A second receiver overflow after a clear was never flagged. ``rx_overflow`` in ``rx_frontend`` stayed high from the first lost word until reset, and ``STATUS[10]`` is set on its rising edge only.
     - ``RX_OVERFLOW not set by the second overflow``
     - ``rx_frontend`` makes ``rx_overflow`` a pulse of two ``clk_rx`` cycles with a gap of at least two, and a word lost during a pulse or its gap raises the next one (Chinook-NCS specification, section Clocks, Crossings). It is still a flop that drives the synchronizer directly.
   * - A ``LAST`` line that was too early was dropped with its flag, so the sheet did not end, and the next line was accepted.
     - line 4 after the ``LAST`` line 3 was accepted, and line 3 never reached ``align_ctrl`` as the last line
     - ``packet_parser`` sets ``last_seen`` and loads ``line_num`` and ``line_last`` for a too-early ``LAST`` line. ``align_ctrl`` takes ``last_line`` from them whenever ``line_last`` is high and the sheet has no last line yet, so no new port is needed. The fields load on the edge that raises ``line_order``, and ``align_ctrl`` takes them on the next edge, which the align gate passes because ``header_open`` was high in the cycle before.

``sheet_end_tb`` checks the ``align_ctrl`` half of the early ``LAST`` line fix. It runs ``packet_parser`` and ``align_ctrl`` with both align SRAMs, the payload and align clock gates, and stand-ins for the engine and the serializer, through three sheets at offsets 0, 1, 2 and 3. The first has its ``LAST`` line 1 in time. In the second, ``LAST`` line 4 comes after tick 0, while only line 2 may come, and line 2 follows it. The third starts again from line 0. For every tick the bench checks the frame flags, the blank rows and every lane word, then that the sheet ends after tick ``last`` + 3, that ``lines_done`` has counted its ticks and that one more tick starts nothing. It passes on the RTL. On a scratch copy with the ``align_ctrl`` change taken back (``if (line_begin & line_last)``), it fails with 281 errors. The second sheet gets no ``frame_last`` at tick 7 and is still active afterwards, tick 8 starts a line, and line 0 of the third sheet is refused.

During a long overflow the status flag is set again every four ``clk_rx`` cycles, so a clear holds for a few cycles at most. The fire FIFO's missing overflow flag and the unreached stall branch are written up in Chinook-NCS specification, section Known limitations.

Not run
-------

The mutants were not rerun with another ``--seed``. Gate-level simulation was not part of either run. The ``align_ctrl`` half of the early ``LAST`` line fix is checked by ``sheet_end_tb`` alone, with an engine that returns a fire word every fourth cycle and a serializer that is never busy. The chip bench still sends no line too early, and the reference model has no notion of one. ``resid_ctrl_tb`` drives ``resid_ctrl`` with the line engine's timing, read off ``line_engine`` in its unit bench at ``LANES`` = 6 (``step`` five cycles after ``launch``, results 13 cycles behind their window and four nozzles back), not with the engine itself.
