Phase cap by the line's totals
==============================

The repaired phase cap of release 1.2 (commit 3da6e38) kept ``min(drops, LIMIT)`` in every phase, but it decided each drop as the line passed. A phase over its limit therefore fired its first ``LIMIT`` drops in nozzle order and lost the rest at the end of the line. At ``LIMIT`` 300 and drops at every nozzle, rows 0 and 1 fired all 128 drops of each phase, row 2 fired 44 and row 3 none. Any rule that decides before the line's totals are known fails one of the two lines of design review case R2-1, since they are equal up to row 2.

The cap now decides with the totals (specification, Phase cap). The lanes write the uncapped line into a 256-word fire buffer and count each position's drops. At the next tick the serializer reads the line back, and a decider (``cap_decide``) keeps exactly ``min(T, LIMIT)`` drops of each position, spread evenly along the line by an accumulator whose start moves with the tick number. A second copy of the decider in the lanes walks the previous line again beside each input word, so that the removed density reaches the next line's residual without a third residual access. The frame of a line is sent one tick later and fired two ticks after its own tick, and the sum of the row offsets falls from 6 to 4. The review of the change is design review R5-1 to R5-12.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - on 3da6e38
     - on the new RTL
   * - ``phase_spread`` (run ``phase_cap``): line A at ``LIMIT`` 300, line B, the DR-2 sheet
     - first failing line ``sheet 0 tick 0: the frame starts 57 cycles after its own tick, before a later tick has sent it``; by content ``colour 3 fires nothing in 16 of the 16 phases, so the cap cuts the line's end`` (colours keep 128, 128, 44 and 0)
     - pass: line A 256 a phase, line B 300 a phase and 75 of each colour's 128, DR-2 384 a phase and 32 of each colour's 128 removed
   * - model self-test ``test_phase_fit``
     - ``phase 0 removes 212 drops but none of colour 0's 128``
     - pass
   * - model self-test ``test_phase_cap`` (full density, eight ticks)
     - ``phase 2 colour 0 loses 28 of 128, even share 103.0``
     - pass: at ``LIMIT`` 384 every nozzle loses its drop in two of eight lines

The chip bench (``signoff run signoff/chinook.toml --only bench``) passed 16 of 16 items at ``LANES`` = 6 (``bench_line_cycles`` 1,381) and, from a copy of the tree with ``LANES`` = 8, 16 of 16 (1,040). The unit benches pass 9 of 9 at 6 lanes, and at 8 lanes all but ``resid_ctrl_tb``, which fails there on the RTL of 3da6e38 too. While the RTL was written, a smoke bench kept outside the repository drove ``chinook_core`` through 22 frames at 6, 7 and 8 lanes. The smallest margin between the serializer's read of a fire buffer word and the lanes' write of the same word was 34 cycles at 6 lanes (``START_DELAY`` 0), 42 at 7 (195) and 44 at 8 (341). With ``START_DELAY`` forced to 0 at 8 lanes, the assertion in ``align_ctrl`` and the output unit bench both stop at word 34.

Size
----

The flow's synthesis (``make synth``) of the new RTL, in a trial work folder:

.. list-table::
   :header-rows: 1

   * - figure
     - 3da6e38
     - new RTL
   * - standard cells
     - 41,038
     - 50,927
   * - standard-cell area
     - 654,358 um2
     - 811,953 um2
   * - flip-flops
     - 7,311
     - 8,899
   * - group gates
     - 146
     - 220

The flip-flops are the second plane of lane words beside the input words (640 in its queues and gearbox), the values held for the deciders (496), the deciders' accumulators (320) and the line's header carried to its frame (150). A first version computed each decider's start in the decider and found the positions by comparing every slot with every position; holding the start values once in ``phase_cap`` and reaching the positions by a rotation took 12,279 um2 off.

The placement of that synthesis (``make place`` in the trial folder, ``flow/scripts/band_utilization.tcl`` and ``flow/scripts/check_floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - 3da6e38 (``base``)
     - new RTL (trial)
   * - utilization after detailed placement
     - 50.1%
     - 54.8% (range 47 to 57%)
   * - band A
     - 39.4%
     - 43.3%
   * - lane band
     - 36.7%
     - 47.7%
   * - band B
     - 28.2%
     - 29.9%
   * - worst setup slack, placement estimate
     - 
     - 0.00 ns (no negative path)

The lane band takes most of the new logic. The repaired layout's utilization rose by 3.1 points from placement to its final database, so the new layout may end near 58%, above the floorplan check's range, and the cell area above release 1.2's aim of 930,339 um2.

First layout
------------

The layout from synthesis was started at commit eed623f (``make eco_fix_gds NUM_CORES=8``) and stopped in its first ECO stage, after the detailed route, when its timing showed the cause below. Its standard cells took 928,046 um2 after detailed placement (759,256 um2 in the repaired layout). The global route had no overflow (18.6% of the routing resource used), and the detailed route ended with no violation after 63 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers added
     - hold cells in the database
   * - clock tree repair
     - 523
     - 
   * - shift-mode hold
     - 276
     - 799
   * - global route repair
     - 262
     - 1,123
   * - first ECO, on the extraction
     - 127
     - 

Of the 1,123 hold cells after the global route, 254 feed ``align_ctrl``'s fire buffer write queue: its group gates carry balance chains of up to eight ``sg13g2_buf_2`` that put the queue's clock about 0.3 ns behind ``line_engine``'s ``fw_data`` at the fast corner. The repaired layout had 819 at the same point. Neither was changed in this round.

The timing at the slow corner on the extraction of the first ECO stage, before its repair (an STA session reading ``5_route.odb`` and ``5_4_eco_before_slow.spef``, paths below 0.9 ns):

.. code-block:: text

   0.039 u_fire_serializer.bit_count[3]/Q -> u_fire_serializer.u_cap_decide.g_balance[14].u_gate.u_cell/GATE
   0.211 u_config_regs.line_div[1]/Q     -> u_encoder.div_less_one[6]/D
   0.270 u_fire_serializer.launch_cycle/Q -> u_fire_serializer.u_cap_decide.g_balance[0].u_gate.u_cell/GATE
   0.394 u_fire_serializer.launch_cycle/Q -> u_fire_serializer.u_beat_gate.u_cell/GATE
   0.436 u_align_ctrl.busy_q/Q           -> u_align_ctrl.u_line_slot_gate.u_cell/GATE
   0.468 u_packet_parser.in_word[5]/Q    -> u_packet_parser.u_reg_gate.u_cell/GATE
   0.505 u_line_engine.lane_nozzle[42]/Q -> u_line_engine.u_cap_decide.g_balance[5].u_gate.u_cell/GATE

Both deciders put the hit of a position, formed from the slot data and a rotation in the same cycle, on a group gate's enable, whose latch closes a gate insertion before the registers' edge. Commit ec4087a registers the hits and steps each balance a cycle later; a position returns two cycles later at the earliest, so the decisions are unchanged (chip bench 16 of 16 at 6 and at 8 lanes, unit benches 9 of 9, comparison 19 of 19). The other paths met the 0.85 ns goal in the repaired layout after its repair rounds and are left to them. The layout was started again from synthesis at commit ec4087a.

Second layout
-------------

The layout of commit ec4087a (``make eco_fix_gds NUM_CORES=8``) came through placement at 54.9% utilization (``check_floorplan.tcl``: 12 passed; band A 44.1%, lane band 47.6%, band B 30.2%). Its clock tree put far fewer hold cells in than the first layout's: 309 in the tree's repair, 294 in the shift-mode stage and 53 in the global route's repair, 656 hold cells after the global route against 1,123 (27 at the fire buffer's write queue against 254). The global route had no overflow (18.5% of the routing resource used). The global route's repair ended with +0.053 ns at its 0.05 ns margin, and on the placement estimate of that database no path through a decider is below 0.9 ns any more. The worst ones run from the receive FIFO's read pointer to the parser's input word:

.. code-block:: text

   0.356 u_async_fifo.rd_bin[0]/Q  -> u_packet_parser.in_word[4]/D
   0.395 u_async_fifo.rd_bin[0]/Q  -> u_packet_parser.in_word[2]/D
   0.534 u_async_fifo.rd_bin[2]/Q  -> u_packet_parser.in_word[11]/D
   0.794 scan_lockup_3/Q            -> u_config_regs.limit_live[20]/SCD

The detailed route ended with no violation. On the extraction of the first ECO stage, before its repair (the same STA session on ``5_route.odb`` and ``5_4_eco_before_slow.spef``), the worst setup paths at the slow corner are:

.. code-block:: text

   0.256 u_async_fifo.rd_bin[0]/Q   -> u_packet_parser.in_word[4]/D
   0.266 u_async_fifo.rd_bin[0]/Q   -> u_packet_parser.in_word[2]/D
   0.320 u_async_fifo.rd_bin[0]/Q   -> u_packet_parser.in_word[3]/D
   0.455 u_async_fifo.rd_bin[2]/Q   -> u_packet_parser.in_word[11]/D
   0.622 u_async_fifo.rd_bin[2]/Q   -> u_packet_parser.in_word[15]/D
   0.872 u_fire_serializer.bit_count[6]/Q -> u_fire_serializer.u_cap_decide.g_balance[0].u_gate.u_cell/GATE

The first ECO stage found 49 hold endpoints and added 48 hold buffers. The stages from its end on (``final``, ``gds``, ``eco_final``, ``eco_gds``, ``eco_fix``, ``eco_fix_gds``) had not run when this record was written; the receive FIFO's read paths are the ones for the repair rounds to lift to the 0.85 ns goal.


Accumulator start
-----------------

The specification gives the deciders' start as ``(T * R[t mod 8]) >> 3`` with ``R`` = 0, 4, 2, 6, 1, 5, 3, 7. ``phase_cap`` ORed ``T >> 1``, ``T >> 2`` and ``T >> 3`` as bits 0, 1 and 2 of the tick number were set, and the model's ``cap_start`` did the same, so the generated cases agreed with the RTL. Where the terms' bits overlap the OR falls short (``T`` = 384 starts at 224, 112 and 240 at ticks 3, 6 and 7, against 288, 144 and 336), and shifting each term before the sum can lose a carry (``T`` = 7 at tick 3: 4 against 5). The odd ticks' starts bunch together, so the same nozzles lose their drops on more of the eight lines. The totals of the R2-1 and DR-2 cases (256 and 512) are powers of two, where OR and sum agree.

Commit 821c4dd forms the offset as the product of the count and ``R = 4 t[0] + 2 t[1] + t[2]``, shifted after the sum. Both deciders read the start that ``phase_cap`` holds. Commit 2f6dd1e mends the model and its cases (``phase_cap`` at ticks 3 and 5 and ``offsets`` at ticks 3 to 8 changed) and adds the bench test ``phase_start`` with its case: nine lines with a drop of 3 at every nozzle of rows 0 to 2, so that each position holds 384 drops against ``LIMIT`` 300, compared nozzle by nozzle with the model's frames.

.. list-table::
   :header-rows: 1

   * - test
     - on 87b96da
     - on 2f6dd1e
   * - ``phase_start`` (run ``phase_cap``)
     - ``phase_start tick 3 (start 288): nozzle 32 fires 0, expected 3; 2304 nozzles differ from the model's frame``, and at ticks 6 (1,152 nozzles) and 7 (2,688)
     - pass
   * - model self-test ``test_phase_cap``
     - ``T = 384 at tick 3 starts at 224, expected 288``
     - pass
   * - unit bench ``line_engine_tb``
     - 42 errors (first balances and residual words)
     - pass

On commit 2f6dd1e, ``make function_ci`` passed: model self-test, cases check, unit benches 9 of 9, the three proofs, the comparison with release 1.1 19 of 19 (its port of the phase cap change takes the same start), and the sign-off command's lock, design, bench (16 of 16, ``rtl_simulation_s`` 22.6), coverage (99.56% of lines, 99.30% of branches) and mutants (27 of 30, control 18 of 20, the survivors 4, 15, 22, 105 and 108 as before, ``runs/mutants.rst``). The twelve bench runs also passed at ``LANES`` = 8 from a copy of the package. The output unit bench builds no ``phase_cap`` and takes its start from the same function as its checker, so it cannot fail on the old RTL; a copy whose stand-in handed over the ORed start failed it in frames 3, 6 and 7.

Third layout
------------

The second layout was stopped at the start of its detailed route for the RTL of commit 821c4dd, and the stages from synthesis were run again (``make eco_fix_gds NUM_CORES=8``). Its placement has 52,434 standard cells and 946,133 um2 after detailed placement (55% utilization).

The second layout's worst path, from the receive FIFO's read pointer to the parser's input word, carried six delay cells of about 0.65 ns each:

.. code-block:: text

   4.469 ^ u_core.u_async_fifo.rd_bin[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...   seven placement buffers in a chain, to the 288 inputs of the word mux
   7.710 v hold19636/X (sg13g2_dlygate4sd3_1)
   8.440 ^ hold19637/X (sg13g2_dlygate4sd3_1)
   9.212 v hold19638/X (sg13g2_dlygate4sd3_1)
  10.168 ^ hold19639/X (sg13g2_dlygate4sd3_1)
  11.105 ^ hold19640/X (sg13g2_dlygate4sd3_1)
  11.709 ^ hold19463/X (sg13g2_dlygate4sd3_1)
          0.256   slack (MET)

All six came from the shift-mode hold stage (``flow/scripts/shift_hold.tcl``), which found them on its own database and not on the clock tree's. In shift the FIFO's words are clocked through the test mux, about 1.7 ns ahead of the parser's registers at the slow corner (hold slack -0.90 ns at the slow corner and -0.60 ns at the fast one on 16 parser inputs), and the Liberty hold check on ``D`` holds with ``SCE`` high too. ``repair_timing`` put the delay into the word mux, which the read pointer's func setup paths share, since the shift constraints give those paths 50 ns. The stage now puts delay cells at each of the 17 parser inputs until both corners have the hold margin, then repairs the rest (commit 8624471). On the second layout's clock tree database this took 51 and 101 cells, against 294.

In the third layout the shift stage added 56 cells at the parser's inputs and 127 elsewhere (183, against 294 in the second), but the tree's repair added 347 (309) and the global route's 133 (53), so the count after the global route is 663 (656). The global route had no overflow (19.3% of the routing resource used), and on its placement estimate the read pointer's path to ``in_word[4]`` has +1.69 ns (+0.36 ns in the second layout). The detailed route ended with no violation.

On the first ECO's extraction, before its repair, the worst setup paths at the slow corner are:

.. code-block:: text

  -0.227 u_fire_serializer.frame_pending/Q -> u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell/GATE
   0.015 u_fire_serializer.frame_pending/Q -> u_fire_serializer.u_cap_decide.g_balance[3].u_gate.u_cell/GATE
   0.411 u_packet_parser.lw_valid/Q        -> u_packet_parser.in_word[5]/D
   0.481 u_packet_parser.lw_valid/Q        -> u_packet_parser.in_word[11]/D

The parser's inputs now pay their three or four delay cells (about 1.9 ns) on every path, and the path from ``lw_valid`` also meets a clock skew of 0.93 ns (launch 4.364 ns, capture 3.438 ns), since the parser's input registers hang on ``clkband_u_free_gate_1``, whose middle arrival was 3.862 ns against the target of 4.337 ns. The first ECO repaired setup to its 0.1 ns margin (+0.411 ns worst after its repair) and added 26 hold buffers.

The repair rounds on the extraction kept 0.1 ns of setup margin, so release 1.2's goal of 0.85 ns was met only where no path fell between the two. The final ECO now repairs setup to 0.9 ns and keeps that much in its hold repair (commit b1632c8); the first ECO and the last round keep 0.1 ns, so that hold repair there may still spend setup slack. On the final ECO's extraction, before its repair, setup was +0.26 ns and hold -0.00 ns at worst; its setup repair ended at +0.957 ns on six endpoints and its hold repair added 12 buffers. The final ECO routed its changes with no violation and no antenna violation. On its own extraction, read by the last round, one path stayed below the goal: the serializer decider's gate enable from ``frame_pending`` at +0.786 ns (routing took 0.17 ns off the +0.957 ns that the repair had left). The last round now repairs to the same 0.9 ns (commit c778216); it lifted that path to +0.970 ns on its extraction, found no hold violation, routed with no violation and no antenna violation, and its GDS was written with every fill density limit met.

Record run of the third layout
------------------------------

The record run was ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8" SIGNOFF_OUT=build/signoff/record16`` in a checkout of commit ea82d24 whose ``build/`` links to the shared build folder. Every stage was found up to date by its stamps, so the run read the third layout's last round (variant ``ecofix``). It took about 3 h 40 min, nearly all of it in DRC. The sign-off command ended in ``SIGNOFF FAIL chinook (not signed off): 28 passed; failed: clocks``, and three of the project's own checks failed:

.. code-block:: text

   FAIL  clocks       20 of 21 items passed, 580 s
           fail port_skew/shift/slow_1p08V_125C/sys_clk: 1.8024 ns (at most 1.5),
           u_core.u_rx_frontend.data_q[0]$_DFF_PN0_/CLK at 1.971, mean 3.773; 17 of 47 port registers over
   PASS  drc          3 of 3 items passed, 6578 s
   PASS  goals        10 of 10 items passed, 0 s
   CHECK utilization FAIL 58.98 47..57
   CHECK spare_distance FAIL 209.1 200
   CHECK clock_arrivals FAIL 0.601 0.5

Everything else passed: DRC, LVS, antennas, the power grid and IR drop (0.33%), slew, capacitance and fanout, setup and hold in every mode and corner, the bench on RTL and both netlists, coverage, mutants, and the ten goals. Of the own checks, decap gaps (4.80 um), TopMetal2 spacing, idle power (3.14 mW, 7.94% of print), signal layers, ``hold_on_setup`` (64 delay cells on 13 of the 100 worst func setup paths, on the parser's input word and the receiver's input registers, from +1.04 ns), the scan shift (8 of 8 chains, 8,931 flops and 14 lockup latches), the four-state run, March C- on all seven SRAMs (cycle 5,130 of 6,000), ``fill_timing`` (+0.707 ns setup and +0.020 ns hold with the fill extracted) and the pad list passed.

.. list-table::
   :header-rows: 1

   * - figure
     - repaired layout (0044fcd, ``record15``)
     - third layout (``record16``)
     - release 1.2 target
   * - standard cells at print
     - 39.17 mW
     - 39.57 mW
     - at most 48 mW, met
   * - clock network at print
     - 14.57 mW
     - 15.73 mW
     - not above 19.27 mW, met
   * - whole chip at print
     - 53.96 mW
     - 55.27 mW
     -
   * - standard cells between sheets
     - 3.03 mW, 7.75%
     - 3.14 mW, 7.94%
     - at most 15% and 5.28 mW, met
   * - worst setup, func and mbist, slow
     - +0.870 ns
     - +0.904 ns
     - at least 0.85 ns, met
   * - worst hold (fast)
     - +0.066 ns
     - +0.019 ns
     - no negative slack, met
   * - cell area
     - 869,419 um2
     - 1,079,846 um2
     - below 1,087,934 um2, met
   * - utilization
     - 53.16%
     - 58.98%
     - 47% to 57%, **missed**
   * - register clock spread, slow
     - 0.418 ns
     - 0.601 ns
     - 0.5 ns, **missed**
   * - hold cells (``hold*``)
     - 843
     - 764
     - fewer than 688, **missed**
   * - spare distance
     - 209.6 um
     - 209.1 um
     - 200 um, **missed**
   * - port skew, shift, slow, sys_clk
     - 1.209 ns
     - 1.802 ns
     - 1.5 ns, **missed** (sign-off)

The power table by region of this run is ``runs/power_phase_cap_1_2.rst`` and the worst paths of each mode are ``runs/worst_paths_phase_cap_1_2.rst``.

Causes
~~~~~~

The causes below were read from the routed database with the run's slow-corner SPEF, and from the repaired layout's database where it still exists. No fix has been made or timed in a layout yet.

Port skew in shift. Sign-off compares each port register's clock arrival with the mean over all 9,005 ``sys_clk`` register clock pins. The 47 port registers in shift are the 16 receiver input registers (``data_q``), seven receive FIFO words whose scan inputs take ``rx_data``, and the 24 ``fire_data`` registers; the 16 ``data_q`` and one FIFO word are over. In shift ``sys_clk`` reaches the receiver through the test mux and a short branch, at 1.97 ns for ``data_q[0]``, while the mean lies at the end of the full tree (3.77 ns). Against the repaired layout the receiver came out 0.52 ns earlier: the tree's top is 0.16 ns faster, the receiver's tree below the mux has two buffers where it had four (0.32 ns), and ``feed_far_leaf`` in ``flow/scripts/clock_leaves.tcl`` hung the leaves of ``data_q[0]`` and ``data_q[2]`` to ``[5]`` one level above their siblings (0.19 ns early). The mean moved 0.17 ns later, since the chip grew from 7,381 to 9,005 register clock pins. Delaying the whole receiver branch does not serve: a derated what-if with +0.31 ns still read 1.503 ns, and the shift hold from ``rx_data[15]`` fell to 0.04 ns at the fast corner. A what-if with 0.18 ns on the two early leaves and 0.18 ns on the mux's test input read 1.474 ns, with that hold at 0.10 ns. The fix for the next layout is a level of padding on the early leaves (which also narrows the ``rx_clk`` port skew in func) and two buffers on the mux's test input, which act in shift only.

Register clock spread. The latest registers are 31 ``align_ctrl`` flops (4.464 to 4.471 ns) on four leaves of ``clkband_u_align_gate_2``, all below ``clkfan_5``, an ``sg13g2_buf_4`` that the fanout split after the tree added and that drives two groups of leaves 380 um apart (0.290 ns with 0.164 ns of slew, against 0.210 ns for its neighbour). Each of those leaves also has two ``clkpad_*`` buffers, which the leaf balance sized on placement estimates. The earliest are 30 of the parser's ``lw_data`` flops (3.870 to 3.899 ns), behind group gate ``g_head_data[1]``. Taking the late group 0.11 ns earlier and ``g_head_data[1]`` 0.11 ns later would give about 0.485 ns (estimated from the arrivals, not timed). The fanout split should group loads by location.

Utilization. Counted by the check's own rule, the standard cells were already 976,042 um2 (56.11%) after detailed placement, with the scan flops in; the tree took them to 58.32% and the global route and the ECO rounds to 58.98%. The growth of 103,804 um2 is 47,541 um2 of tree buffers, 20,259 of the project's own balance and padding buffers, 16,355 of wire buffers, 15,540 of hold cells and about 4,100 of other cells. To reach 57% takes 71,585 um2 less, or a larger core. The supply ring ends 11 to 15 um inside the pads, so a core out to the pads (1,927.8 um square) gives only 57.33%. Of the 6,114 tie cells (44,373 um2), 5,994 drive one pin each; about 870 shared ties at the fanout limit of 8 would save about 38,000 um2 (57.93% on this core, about 56.3% with the larger one).

Spare distance. The 51 cells beyond 200 um are fill and decap cells near (1,290 to 1,324, 2,251) um, up to 209.1 um from group ``g57`` (the repaired layout missed by 209.6 um).

Hold cells. 764 ``hold*`` cells are in the final database, fewer than the repaired layout's 843 but above the target of 688. The shift stage took 183 and the receiver's input registers carry five or six delay cells each (``hold_on_setup``).

Fourth layout
-------------

The machine that held the third layout's stages was replaced, so the fourth layout was built from synthesis with the same RTL (821c4dd) and the flow of the commits below, at 12 threads (``make eco_fix_gds NUM_CORES=12`` in a checkout of each commit in turn, ``build/`` linked to the shared build folder under ``/var/cache``). Synthesis and placement are unchanged from the third layout's flow; at 12 threads the global placement differs from the third layout's at 8.

Changes, each for a miss of the third layout's record run:

* Spare distance (commits 9d97e50, b3db45f and the next): ``flow/scripts/spares.tcl`` puts a group into the channel between the top SRAMs where no free row comes within its reach. The channel's top end lies 190 um above the first free row below the SRAMs, and once the decap step filled the channel's rows their top cells were out of reach. The group is fixed on the channel's sites, clear of the SRAM halos, and the channel blockage is cut around its row, since the legalizer counts a hard blockage's sites as outside the rows (the first two scan stages stopped on DPL-0004 for that group).
* Port skew in shift (commits 9d97e50 and 1e3cf50): ``balance_rx_shift_skew`` in ``flow/scripts/port_skew_proc.tcl``, run by ``flow/scripts/shift_hold.tcl`` with the shift constraints ahead of the shift hold repair, pads the receiver branch's early leaves to its 90th percentile and puts ``sg13g2_buf_2`` behind the test mux's output until the receiver's port registers lie within 1.1 ns of the mean of all register clock pins (``RX_SHIFT_SKEW_TARGET``, against sign-off's 1.5 ns). The buffers delay ``rx_clk``'s own branch in func by as much, so the func setup of ``rx_data`` into the input registers, which shares the delay cells that shift hold puts there, moves by the difference of the two only; buffers on the mux's test input alone would cost that setup the whole added hold delay.
* Register clock spread (commit a8917d9): ``split_clock_fanout`` in ``flow/scripts/group_gates.tcl`` cuts an overloaded clock net's loads into compact runs across the longer side of their box, in place of runs by row.
* The last round starts from the final ECO's database without streaming the final ECO's GDS first (commit 7431e9a); that GDS was never read.

Utilization and hold cells got no change of their own in this layout.

.. list-table::
   :header-rows: 1

   * - stage
     - fourth layout
     - third layout
   * - spare groups (scan stage)
     - 60, one fixed in the top channel; every sampled row point within 180.2 um of one
     - 
   * - receiver branch in shift (tree stage, placement estimate, slow)
     - 2 leaf pads and 7 buffers behind the mux; input registers 2.607 to 3.300 ns against a mean of 4.390 ns (port skew 1.757 to 1.090 ns)
     - 
   * - hold cells after the global route
     - 614: 580 ``hold*`` (tree 327, shift 139, global route 114) and 34 ``fifo_hold*`` at the parser's inputs; besides them 147 ``fire_hold*`` at the fire port
     - 663: 607 ``hold*`` (347, 127, 133) and 56 ``fifo_hold*``
   * - global route
     - no overflow, 19.35% of the routing resource used; worst setup before its repair -0.666 ns on the serializer decider's gate enable, +0.141 ns after
     - no overflow, 19.3%
   * - detailed route
     - no violation after 83 minutes at 12 threads
     - no violation after 63 minutes at 8 threads
   * - spare distance on the routed and filled database (``flow/checks/spare_distance.py`` on ``5_route.odb``)
     - 186.5 um (limit 200), 60 groups
     - 209.1 um at sign-off
   * - register clock spread on the detailed route's extraction, slow, capacitance scaled by 1.12 (``judge_tree.tcl``)
     - 1.017 ns (3.808 to 4.825 ns; ``clkband_u_free_gate_1`` earliest, ``clkband_u_align_gate_2`` latest), before the final ECO sets the chains and leaves
     - 
   * - first ECO, on the extraction
     - setup -0.188 ns before its repair (the serializer decider's gate enable ``g_balance[2]``), +0.298 ns after; 317 endpoints under the 0.05 ns hold margin (worst -0.111 ns, the parser's header registers) took 204 hold buffers
     - setup -0.227 ns before, +0.411 ns after; 26 hold buffers
   * - the final stage's database (``6_final.odb`` of the base variant, before the final ECO)
     - sign-off's ``clocks`` on it passed 21 of 21 (``signoff run signoff/chinook.toml -D variant=base --only parasitics,clocks -j 3 --out build/signoff/judge4base``): port skew in shift at the slow corner 1.143 ns (limit 1.5; ``data_q[2]`` at 2.884 ns, mean 4.026 ns), in func 0.458 ns at ``sys_clk`` (limit 0.5; ``fire_data[8]``) and 0.362 ns at ``rx_clk``; utilization 58.91% (``utilization.py``, range 47 to 57%); spare distance 186.5 um; decap gaps 4.80 um; register clock spread 1.000 ns on that run's slow extraction (``clock_arrivals.py``); 784 ``hold*`` cells (947 ``sg13g2_dlygate*``)
     - 

The final ECO (``eco_final``) was started at 03:19 on the final stage's database and had not finished when this record was written; the last round (``eco_fix``), its GDS, the record run, the release run and the hand-off views are still to come. The final ECO sets the gate chains again, pads early leaves and takes pads off late ones on its extraction, and balances the fire port registers to 0.2 ns, so the spread and the func port skew above are not the layout's final figures. Utilization (58.91% before the final ECO) and the hold cells (784 already) will miss the project's aims in this layout.
