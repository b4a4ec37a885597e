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

