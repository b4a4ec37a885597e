Release 1.2 repairs
===================

Six faults were found on the RTL and the layout of commit 3da5eba, after release 1.2's record run. Five are in the RTL and one in the flow. They were repaired together (commits 3b7bf76 to d524a2f) and the chip was laid out again from synthesis.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - fault
     - cause
     - repair
     - test, first failing line on 3da5eba
   * - A skipped line prints an older line's drops
     - ``align_ctrl`` cleared a slot's valid flag only when a line's payload started. A line that never arrived, or was discarded as too early, left its slot valid with the tag of the line 16 numbers below, which is the same.
     - The tick that reads a row's slot clears its flag.
     - ``skipped_lines`` (run ``offsets``): ``sheet 0 tick 18 beat 3 nozzle 0 fires 1, expected 0``
   * - After a fault across the first tick after a sheet, the sheet's last frame fires at a later tick
     - ``fire_serializer`` cleared ``strobe_pending`` only when a train started, and no train starts while ``fault_n`` is low.
     - Every tick clears the pending frame, so the frame is dropped.
     - ``sheet_end_fault`` (run ``fault``): ``phase_strobe[0] pulses with no frame to fire``
   * - A tick during a sheet's last frame sets no ``OVERRUN``
     - ``align_ctrl`` raised ``overrun`` only while the sheet was armed, and ``sheet_active`` falls when the last line leaves the lanes, before its frame has been sent.
     - ``overrun`` follows every tick that comes while the pipeline is busy.
     - ``late_overrun`` (run ``first_lines``): ``STATUS 0000 after a tick late in the last frame, expected 1100``
   * - Refused and discarded line and map packets raise no framing error
     - ``packet_parser`` sent every refused or too-early packet to ``DISCARD``, which takes any number of words.
     - A refused or too-early line or map packet whose header passed is counted to its length in ``SKIP_DATA`` and ``SKIP_CRC``.
     - ``framing`` (run ``errors``): ``STATUS 0011 after line 0 refused for MAP_ERROR cut short, expected 0013``
   * - The phase cap removes drops that fit under the limit
     - ``phase_cap`` decided each drop against an allowance of ``limit x k / 512`` as the line passed.
     - Each position's credit starts at its limit and falls by one for each kept drop, so each phase fires ``min(drops, limit)``.
     - ``phase_fit`` (run ``phase_cap``): ``phase N fires 150 of its 256 drops, limit 300, expected 256``
   * - No decap in the rows of the pin-edge bands and the channels
     - The detailed placer and the filler step treat any placement blockage that is not soft as hard, so about 54 mm of row held no cell, and ``decap_gaps.py`` counted every blockage as a cell.
     - ``decap.tcl`` removes the placement blockages before it fills the row gaps, and the check ignores blockages.
     - the spoil ``blocked_decap`` of ``tests/checks/spoil_layout.py`` (a blockage over a channel, its decap removed), on the hand-run database below: the repaired check fails it with a 59.52 um gap, where the old one counted the blockage as a cell

The phase cap's new rule is the only one that keeps ``min(drops, limit)`` while deciding each drop as the line passes, so the removals of a phase over its limit now fall at the end of the line, in the last colour that holds drops (design review DR-2 and R4-1, open). The reference model and its cases follow the new rule. The cases in which the cap binds below 512 changed (workload, phase_cap, stagger, offsets and sheet 1 of errors), so the workload's frames, and with them the power figures, differ from the record run of 611f803.

On the repaired RTL the twelve bench runs pass (``signoff run signoff/chinook.toml --only bench``, 16 of 16 items), the nine unit benches and the three proofs pass, and the comparison with release 1.1 compares equal in all 19 runs once release 1.1's RTL gets the same repairs (``tests/compare/release_fixes.patch``). The unit bench ``output_tb`` expected the old behaviour at a fault across the tick after a sheet and failed on the repair. Its check was changed to the repaired rule.

Decap in the blocked rows
-------------------------

On the placed database of commit 3da5eba, run by hand with the new ``decap.tcl``, the 17 placement blockages (seven halos, three channels, seven pin-edge bands) were removed and 49,031 ``sg13g2_decap_8`` cells left no filler-only gap over 4.80 um. The halos have no rows, so nothing is placed in them. The same check on the placed database without decap reported 10,657 gaps over 5 um, the widest 979.68 um.

Layout of the repaired RTL
--------------------------

The repaired RTL was laid out from synthesis with ``make eco_fix_gds NUM_CORES=8`` in a checkout of commit 8701659, whose flow files are those of every later commit up to this record, with ``build`` linked to the shared build folder. Synthesis to the scan stage took 19 minutes, the tree stage 27, the global route 20, the detailed route 62 and the first ECO round 45. Each tree figure below is ``flow/scripts/judge_tree.tcl`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - record run of 611f803
   * - tree stage, placement parasitics
     - spread 0.527 ns over 7,052 gated registers (3.926 to 4.454 ns), 16 register clock pins over 0.15 ns, worst setup slack 0.67 ns
     - 0.759 ns
   * - global route, capacitance x1.12
     - spread 0.652 ns (4.390 to 5.042 ns), worst setup slack 0.31 ns, no overflow
     - 0.730 ns
   * - detailed route
     - 0 markers, 46,686 decap cells placed before the route, widest filler-only gap 4.80 um (``decap_gaps.py`` on ``base/6_final.odb``)
     - 0 markers

The scan stage stitched 7,311 flops into eight chains of 913 or 914 with 24 lockup latches (13 kept after the tree), and the fire port took 198 delay cells (159 in the record run of 611f803).

The final ECO round took 95 minutes. The last repair round (``eco_fix``) then stopped after its first mending pass:

.. code-block:: text

   eco_drivers: 1 SRAM pin drivers over 0.536 ns of slew
   eco_drivers: 2 drivers resized, 0 buffered:
   eco_drivers: 0 SRAM pin drivers over 0.536 ns of slew
   Error: eco_repair.tcl, 90 invalid command name "NULL"

The pass was run again by hand on its input database with the error caught, and it failed at ``$buffer setLocation``: ``eco_drivers.tcl`` names its buffers ``eco_drive_N`` from 0 in every round, the final ECO had added ``eco_drive_0``, and the last round had a wire to buffer, so ``dbInst_create`` returned NULL for a name in use. The release 1.2 record run of 611f803 never buffered a wire in its last round, so it did not meet this. The last round now takes ``flow/scripts/eco_fix_edits.tcl`` as its edits, which renames the final ECO's drive buffers to ``eco_final_drive_N`` (commit 0ab11d7). Only the ``eco_fix`` stamp changed, and that round was started again on the same final ECO database. It then mended its drivers (one wire buffered, now ``eco_drive_0``) and stopped at the next step with the same message: ``split_clock_fanout`` names its buffers ``clkfan_N`` from 1 in each session, and the tree stage had made ``clkfan_1`` to ``clkfan_6``. The leaf and repeat buffers (``clkleaf_N``, ``clkram_N``, ``clkrep_N``) are numbered the same way. ``eco_fix_edits.tcl`` now also sets those counters to the highest numbers in the database (commit 643d785), which a session on the input database showed to leave ``clkfan_7`` free, and the round was started a third time. That run passed both places (one clock net split, one wire buffered) and was in its last detailed route, with no marker after its third pass, when this record was written; it did not finish in this session. The earlier ECO rounds split no clock net and buffered at most one wire, so they did not meet the clash. The proper repair is in ``eco_drivers.tcl`` and ``group_gates.tcl`` themselves, but a change there would run the final ECO round again (about 95 minutes), so it waits for the next layout.
