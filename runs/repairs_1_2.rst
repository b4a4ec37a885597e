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

Setup slack at sign-off and the scan crossings
----------------------------------------------

The third start of the last round finished, and ``make eco_fix_gds NUM_CORES=8`` ran only ``eco_fix`` and ``eco_fix_gds`` (every earlier stage up to date). Sign-off's slack check alone on that database (``signoff run --only slack``, ``build/signoff/slack14``) passed, with +0.542 ns of setup in func and mbist at the slow corner, below the release 1.2 goal of 0.85 ns (``setup_slack_func_slow_1p08V_125C_ns`` and the mbist twin). A report of every setup endpoint under 0.95 ns on sign-off's slow extraction found one:

.. code-block:: text

   0.542 scan_lockup_8/Q -> u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/SCD

The latch opens on the falling edge of the fire serializer's clock, about 1.07 ns later than the capturing register's clock, and drove eight wire buffers (three of them ``sg13g2_buf_4``) that ran 2,940 um for a straight distance of 1,929 um: from above ``map_ram1`` through the channel, out to the right of ``map_ram3`` and back under it. Four of the thirteen lockup latches had chains more than 15% longer than the straight distance (``scan_lockup_8``, 22, 10 and 18). The buffers were placed for the chain order that held before the final ECO dropped the latches that the built tree made needless.

``flow/scripts/eco_fix_edits.tcl`` now sets the buffers of each such chain evenly along the shortest path that keeps every buffer 20 um clear of the macros and is at least 13% shorter: the straight line, the two L shapes, or a Z through the middle of a gap between the macros, and makes them ``sg13g2_buf_8`` (commit 0044fcd). Only the ``eco_fix`` stamp changed. The round ran again from the final ECO's database, under the variant name ``ecofix2`` so that the sign-off run then reading ``ecofix`` was left alone, and its results, logs, reports and stamp were then moved to ``ecofix``; ``make`` then found ``eco_fix`` up to date and built the GDS again. The round's log:

.. code-block:: text

   eco_fix_edits: scan_lockup_22 chain of 6 buffers ran 2408 um for 1450 um; set along a path of 1450 um
   eco_fix_edits: scan_lockup_2 chain of 1 buffers runs 937 um for 813 um, but no shorter path keeps clear of the macros; left as it is
   eco_fix_edits: scan_lockup_8 chain of 8 buffers ran 2940 um for 1929 um; set along a path of 1929 um
   eco_fix_edits: scan_lockup_10 chain of 6 buffers ran 2315 um for 1682 um; set along a path of 1682 um
   eco_fix_edits: scan_lockup_18 chain of 6 buffers ran 2246 um for 1710 um; set along a path of 1710 um
   eco_fix_edits: 4 scan crossings straightened

Legalization moved no cell more than 28.7 um, and the round's detailed route ended with no marker. Sign-off's slack check on the new database (``build/signoff/slack15``) read +0.870 ns of setup in func and mbist at the slow corner, still on ``scan_lockup_8``'s chain, and +0.066 ns of hold. That meets the goal by 0.020 ns. The latch (``sg13g2_dllrq_1``) now drives the first 240 um of wire itself, 0.575 ns against 0.420 before, since the buffers were spread from the latch onward: a first buffer beside the latch would gain more, and is left for the next layout. The next endpoint is ``scan_lockup_22``'s at +1.363 ns.


Record run of the repaired layout
---------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record15`` on commit 0044fcd found every stage up to date but the last round's GDS, built it, and ran the sign-off command and the own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6223 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chinook: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   CHECK utilization PASS 53.16 47..57
   CHECK decap_gaps PASS 4.80 5.00
   CHECK spare_distance FAIL 209.6 200
   CHECK tm2_spacing PASS 0 0
   CHECK idle_power PASS 7.75% 15%
   CHECK signal_layers PASS 0 0
   CHECK clock_arrivals PASS 0.418 0.5
   CHECK hold_on_setup PASS 154
   CHECK scan_shift PASS 0 0
   CHECK four_state PASS 0 0
   CHECK mbist_netlist PASS 5130 6000

``fill_timing`` and the pad list passed in a run of the own checks on the same database and sign-off output (``make own_checks SIGNOFF_OUT=build/signoff/record15``, started while the sign-off's DRC was still running; its ``idle_power`` could not run there, since ``report.json`` is written at the end of the sign-off run, and failed as it should). With the GDS fill extracted, the worst setup is +0.917 ns (func and mbist, slow, ``scan_lockup_8``'s path) and the worst hold +0.049 ns (fast).

``clock_arrivals`` counts 843 ``hold*`` cells and 1,030 ``sg13g2_dlygate*`` cells, against 554 and 711 in the record run of 611f803 and release 1.2's target of fewer than 688 hold cells. The target is missed. The ``hold*`` cells in each stage's database: 239 after the tree's repair (``4_1_cts.odb``), 411 after the shift-mode hold stage (``4_cts.odb``), 819 after the global route (``5_1_grt.odb``), 843 after the first ECO round (``5_4_eco.odb``) and the same in the final ECO and last rounds. The global route's repair found 394 hold misses, at ``u_map_reader.entries`` and ``line_limit`` registers, and its log's closing 'Inserted 43 hold buffers' under-reports, since its buffer counter restarts within the run. The fire port's delay cells went from 159 to 198. Why the global route found those registers' clocks apart from their launching registers' was not traced in this session.

The ``spare_distance`` check's 58 misses are all decap and filler in channel rows that held nothing before the decap repair:

.. code-block:: text

   spare_distance: farthest cell FILLER_502_2040 at (1329.4, 2251.0) is 209.6 um from group g29
   spare_distance: 58 cells beyond 200 um

They lie at the top of the channel between ``align_ram0`` and ``align_ram1`` (to 209.6 um from group g29) and in the middle of the channel between ``map_ram2`` and ``map_ram3`` (to 202.0 um). A search over moves of one spare group at a time in 5 um steps, on the cell centres of that database (a throwaway script outside the repository, not kept), found that moving g29 by (0, 20), g25 by (0, -25) and g26 by (5, 15) um leaves no cell beyond 194.6 um. On the last round's input database with those moves and legalization, g25 spread so that one decap cell stayed 201.2 um from g32; moving g32 by (-25, 0) as well gave 194.3 um. ``eco_fix_edits.tcl`` makes the four moves (commit 9274c26). The last round was started again with them (variant name ``ecofix3``, leaving ``ecofix`` to the record run). It moved the four groups, routed with no marker, and then stopped at its closing ``check_placement``:

.. code-block:: text

   decap: 38 sg13g2_decap_8 cells in 33 gaps over 503 row heights
   [INFO DPL-0001] Placed 132669 filler instances.
   [WARNING DPL-0005] Overlap check failed (38).
   [ERROR DPL-0033] detailed placement checks failed.

``filler_placement`` reuses the placement that the round's ``detailed_placement`` read, and ``decap.tcl`` adds its decap cells by odb after that, so the fillers went over all 38 of them. Every earlier ECO round had an antenna to repair, and the diodes' placement read the database again; this one had none. On a copy of the round's input database with decap added at a 3 um gap, filling gave 47,523 overlaps, and none with a ``check_placement`` before it, which reads the database again. ``eco_fix_edits.tcl`` now wraps ``filler_placement`` so (commit 96b9374); the proper place is ``eco_repair.tcl``, whose change would run the final ECO round again. The round was started a second time with it and finished: the four groups moved, the detailed route ended with no marker, 132,663 fillers placed and the placement check passed. Its results, logs, reports and stamp were moved from ``ecofix3`` to ``ecofix`` (the record run's database kept aside under ``/var/cache/ecofix_record15``), and ``make eco_fix NUM_CORES=8`` at commit 2628bc5 found the round up to date. On its database, before the GDS:

.. code-block:: text

   spare_distance: farthest cell FILLER_327_1976 at (1298.6, 1589.5) is 195.4 um from group g26
   CHECK spare_distance PASS 195.4 200
   CHECK decap_gaps PASS 4.80 5.00

Its GDS, a record run on it and the release run were not made in this session.
