Chinook-NCS design review
=========================

The plan was checked against the requirements before design work started, by working concrete failing cases through it. A second reading of the plan and the requirements added the cases R2-1 to R2-6. A third reading, of the root clock gate change, added R3-1 to R3-11. Readings of the group gate plan added DR-15 to DR-22. A reading of the phase cap rule that keeps ``min(drops, limit)`` and of the slot flags that clear at their tick added R4-1 to R4-8. A reading of the change that holds each resolved line for a tick, so that the cap decides with the line's totals, added R5-1 to R5-12. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in the top-level testbench. Rows marked open are listed in ``tb/pending`` or in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A map sent between sheets goes to banks whose clock is gated off, so the next sheet prints with the old map.
     - serious
     - The map gate opens for a map packet from its header, and every gate opens in ``mbist``.
     - ``+test=map_reload``
   * - DR-2
     - A first-come phase cap removes the same nozzles on every line: at a limit of 384 and full density all of colour 3 goes.
     - serious
     - The cap decides with the line's phase totals, when the line is read out one tick later, and spreads the removals of a phase over its limit evenly along the line (specification, Phase cap). At full density and a limit of 384 each colour keeps 96 of its 128 drops in every phase. Removed density goes to the residual. Built in release 1.2 (R5-1 to R5-12).
     - ``+test=phase_spread`` (second sheet), model self-test ``test_phase_cap``
   * - DR-3
     - Two adjacent missing nozzles push density into each other and both fire.
     - serious
     - A missing nozzle has no room. A push travels at most one nozzle past its neighbour and the rest returns to the pusher's residual.
     - ``+test=missing_runs``, model self-test
   * - DR-4
     - The drive chips cannot tell which phase a nozzle fires in, since the stagger table is never sent and phases p and p+8 share a pin.
     - moderate
     - Three header beats carry the tick number, status and the table. Pulses run in phase order on pin p mod 8.
     - ``+test=stagger``
   * - DR-5
     - Pushes land on another image line where a colour's rows interleave with different offsets.
     - moderate
     - A row is one colour's 2,048 nozzles, so a nozzle and its neighbours share a row and an offset.
     - ``+test=offsets``, model
   * - DR-6
     - Scan shift resets the chains through the reset synchronizers, and a 0 shifted into a gate-enable flop removes shift pulses.
     - serious
     - In test mode each reset comes from ``rst_n`` after its synchronizer, and every root gate's ``SCE`` is ``test_mode & scan_en``.
     - ``make scan_shift`` on the final netlist: eight chains of 905 to 907 flops shift zeros, ones and a random stream with no wrong or unknown bit, while the zeros hold every gate-enable flop at 0 for about 900 cycles (runs/second_pass.rst); the same run fails with the clock gates' ``SCE`` tied low (``tests/checks/netlist_bad_inputs.sh``)
   * - DR-7
     - The first lines of a sheet print unwritten alignment slots and an old residual.
     - serious
     - Slots carry a valid flag and a tag cleared at each sheet's start, and the residual reads 0 at tick 0. A sheet ends ``max(offset)`` ticks after its last line.
     - ``+test=first_lines``; gate simulation from random starts
   * - DR-8
     - A mid-sheet offset write remaps the buffer, and a gain write changes a line halfway.
     - moderate
     - Shadows are copied at the sheet's start, and such writes are refused while a sheet prints.
     - ``+test=offsets``
   * - DR-9
     - Releasing ``fault_n`` mid-pulse gives a runt strobe and half a line fired.
     - moderate
     - Strobes are cut at once and stay low until the first tick after release.
     - ``+test=fault``
   * - DR-10
     - In ``mbist`` the receiver has no clock, so about 310 flops are unclocked.
     - minor
     - ``rx_clk`` is defined and timed in ``mbist`` as in ``func``.
     - sign-off ``constrained`` in ``mbist``: passed in the early run (CI) and in the first whole sign-off run of the routed chip
   * - DR-11
     - A 4 kbit fire buffer in flops does not fit band A or the 52% core.
     - serious
     - The fire buffer is a region of the align SRAMs: 128 words at first, with a row-offset sum of at most 6, and 256 words since the phase cap holds a whole line (R5-2), with a sum of at most 4.
     - trial synthesis (runs/lanes.rst) and placement (runs/placement_lanes6.rst: band A 35%, core 51.3%); ``+test=workload`` ``line_cycles`` 1,381 at 6 lanes
   * - DR-12
     - Hold on ``rx_data`` at the pins misses by the ``rx_clk`` insertion delay at the fast corner.
     - serious
     - The ``rx_clk`` mux and tree are local to the west pads, and the inputs get hold delay for the insertion.
     - sign-off hold in ``func`` and ``mbist`` at the fast corner: no ``rx_data`` path missed in any whole run, and hold was met in every mode and corner in the run of the final ECO database eco2 (worst +0.004 ns)
   * - DR-13
     - An IR limit judged on a whole-run average with idle time proves 2% only at 0.95 times print power.
     - moderate
     - The power window is the workload's print window.
     - sign-off ``power`` and ``ir`` on ``+test=workload``: both passed in the first whole run (117.9 mW, 0.76% drop against 1.6%)
   * - DR-14
     - The fire FIFO size left out the header beats and the serializer's latency, so the lanes would stall in a line.
     - minor
     - The lanes start only with an empty FIFO. The surplus of 64 words at 8 lanes plus header and latency fits 128.
     - ``+test=workload`` (``FIGURE line_cycles``, 1,381 against 1,445); the bench checks every frame's start and end against the tick
   * - DR-15
     - A group gate below a root gate that drives its registers directly breaks the clock slew limit: ``sg13g2_slgcp_1`` may drive 8 loads, and 64 clock pins give about 0.73 ns of slew at the typical corner.
     - serious
     - A group gate drives one ``sg13g2_buf_8`` (``u_drive``), which drives a level of leaf buffers, never registers (DR-19). Built in release 1.2.
     - sign-off clock slew; the gate output slews of ``flow/scripts/judge_tree.tcl``; ``flow/checks/clock_arrivals.py``
   * - DR-16
     - A comparison bench whose reference holds the group gates open loads every register on every edge, and one that shares the group gates hides a wrong enable.
     - serious
     - The reference is the release 1.1 RTL under its own module names (``ref_``), run beside the new RTL (``dut_``) on the same pins by the locked testbench, every run, and by a test-mode bench, and compared on the chip's outputs on every change. Inside scan-shift bursts the outputs are not judged, since the gated registers then load where the release's muxes held; the chip shifts scan data there.
     - ``make compare`` (``tests/compare``), 19 runs; seen to fail on a spoiled group enable and on a gate driven by a merged enable (``make compare_spoils``); mutants run again
   * - DR-17
     - With a clock net for each group gate, the scan stage would order hundreds of branches by name and put a lockup latch at every change.
     - serious
     - A flop's branch is its root gate, traced through its group gate (``flow/scripts/scan_chains.tcl``); chains are stitched within a root branch, clock net by clock net and by place within each net, with lockup latches only between root branches. Built in release 1.2.
     - ``make scan_shift`` and the lockup latch count
   * - DR-18
     - Opening every gate in ``mbist`` would open the group gates too, so every register would load on every edge and March C- would never end.
     - serious
     - Only the root gates open in ``mbist``. Group gates keep their load enables in every mode, and only the test-mode scan enable forces them open. Built in release 1.2.
     - ``+test=mbist``, ``make compare`` and ``make mbist_netlist``
   * - DR-19
     - A gate cannot drive a level of leaf buffers within 150 ps. The kit has ``sg13g2_slgcp_1`` only; at the slow corner it gives 0.16 ns of slew at 23 fF, and eight ``sg13g2_buf_4`` leaf inputs with the wire between 100 um clusters make 90 to 150 fF, 0.6 to 0.95 ns of slew. A bank's read register along its pin edge (763 um) gives over 1 ns, and gate delay then moves with load by up to 0.7 ns.
     - serious
     - Every group gate drives exactly one ``sg13g2_buf_8`` beside it, which drives the leaves; each root gate drives one split or balance buffer. A group takes one gate per 32 flops, and an SRAM's read register one per 16.
     - sign-off clock slew; ``clock_arrivals`` by gate; the gate output slews of ``judge_tree.tcl`` in ``runs/clock_tree_1_2.rst``
   * - DR-20
     - Joining flops by register name counts 4,149 candidates, but five registers (``credit``, ``write_buffer``, ``fire_buffer``, ``slot_tag``, ``limit_live``) load on 2 to 57 enables each. One gate on the OR of ``credit``'s enables, muxes removed, adds a skipped position's limit again on every line.
     - moderate
     - A group is the flops on one enable net, and groups under 16 flops keep their muxes. ``credit`` takes one gate per position on that position's own enable.
     - ``runs/group_gates_1_2.rst`` by ``flow/scripts/group_list.py``; the DR-16 comparison seen to fail on a merged ``credit`` enable, and since the phase cap change on a merged enable of ``phase_cap``'s counts; ``+test=phase_cap``
   * - DR-21
     - A balance chain between a root gate and its split moves both parts alike. ``clk_free`` clocks registers in band B and band A, and the band-A part sits behind about 1.1 mm of trunk through two channels, so band B stays about 0.7 ns early; ``clk_lane`` has the same across row 3.
     - moderate
     - A gate whose registers lie in more than one band splits at its buffer into one band buffer per band, each with its own balance chain after the split; far bands are fed by a trunk of repeaters through the channels, and the tree is built within each band (``flow/scripts/band_split.tcl``).
     - ``clock_arrivals`` by gate and band on the routed chip; hold cell count against release 1.1
   * - DR-22
     - A spread within budget does not keep delay cells off setup-critical paths: on the worst release 1.1 setup path (``fr_fill[2]`` to ``beat_data[1]``, +0.52 ns) five ``sg13g2_dlygate4sd3_1`` cost 3.42 ns at the slow corner.
     - moderate
     - Hold repair first keeps 0.9 ns of setup slack on every path it delays, then mends what is left with the ordinary margin.
     - ``flow/checks/hold_on_setup.py`` (hold cells on the 100 worst setup paths of each mode); the worst setup slack target
   * - R2-1
     - The phase cap decides each drop before the line's phase totals are known. With a limit of 300, a line solid in colours 0 and 1 only (256 drops a phase) loses drops that a line-wide count would keep.
     - moderate
     - The cap decides with the line's totals, so each phase fires ``min(drops, limit)`` and loses only its excess, spread along the line. The resolved line is held for one tick in a 256-word fire buffer (R5-2), and the removed density reaches the residual through a second decider in the lanes rather than a third residual access (R5-4).
     - ``+test=phase_fit``, ``+test=phase_spread`` (lines A and B of this case), model self-test ``test_phase_fit``
   * - R2-2
     - Density pushed through a run of missing nozzles must reach windows that have already left.
     - serious
     - A push goes to the neighbour and at most one nozzle further, missing or not, and the rest returns to the pusher's residual. Results then depend only on nozzles n-4 to n+4, one window held back.
     - ``+test=missing_runs`` (runs of 1 to 24), model self-test
   * - R2-3
     - Row offsets change only at the first tick, after line 0 was already stored with the old ones.
     - serious
     - A sheet starts at line 0's header: shadows are copied and writes refused from there, before any payload word is stored.
     - ``+test=first_lines``, ``+test=offsets``
   * - R2-4
     - Rows with an offset print stale slots at a sheet's start and lose or repeat lines at its end.
     - serious
     - Row r prints line t - offset_r, blank outside the sheet. ``LAST`` marks the last line, and the sheet runs ``max(offset)`` ticks more.
     - ``+test=first_lines``
   * - R2-5
     - A line's CRC is checked after its payload is stored, and the outcome of a failure is not defined. A failed map packet has already overwritten good entries.
     - serious
     - Headers have their own CRC, checked before any effect. A failed line keeps its place and prints blank. A failed map packet sets ``MAP_ERROR``, which refuses lines until a complete reload.
     - ``+test=errors``
   * - R2-6
     - Nothing stops a stagger table that fires adjacent nozzles together, for example after a dropped register write.
     - serious
     - At a sheet's start the table must be a permutation, which makes every neighbour pair differ. Otherwise the last legal table stays and ``STAGGER_ERROR`` is set. The reset table is the identity.
     - ``+test=errors``
   * - R3-1
     - A request falls a cycle too early, or logic stands between an enable flop and its gate, so a register write, map write, line word, line pulse, frame start or SRAM access lands on an edge that the gate blocks.
     - serious
     - None needed. Each gate's ``GATE`` pin is driven by its own flop on ``clk_free``, and every request is high in the cycle before each edge that its region uses: the header states ahead of ``reg_wr``, ``shadow_load``, ``sheet_start`` and ``line_begin``, ``line_open`` over the line words and ``line_end``, ``map_open`` over the map writes, and ``STATUS[12]`` ahead of the first ``frame_start``. ``SCE`` is ``test_mode & scan_en``, which is constant in ``func``.
     - ``clock_gates_tb`` in ``tests/unit/run_unit.sh``: two cores take the same traffic, one with its region gates held open, and every output, register, parser pulse and SRAM access must match on every edge, while watches stop on any pulse or access at a blocked edge. It fails with ``header_open`` left out of the configuration request, ``map_open`` out of the map request, the FIFO's words out of the payload request or ``STATUS[12]`` out of the fire request.
   * - R3-2
     - Shift starts while every gate enable is 0.
     - serious
     - None needed. ``SCE`` is ORed ahead of each gate's latch, so every pulse passes, ``u_free_gate`` included.
     - ``clock_gates_tb`` phase ``shift``: 20 pulses through all eight region gates with their enables at 0. It fails with ``SCE`` tied low.
   * - R3-3
     - ``mbist_en`` rises while every gate is closed, and the controller's own gate misses the first edge of ``mbist_mode``.
     - serious
     - None needed. Every gate opens on the second edge after ``mbist_mode`` rises. The controller issues its first command from ``IDLE`` on that edge, and the collars first need the edge after it.
     - ``clock_gates_tb`` phase ``mbist``: March C- passes in 5,129 cycles with no access on a blocked edge. It fails when the controller issues from ``MARCH`` only (no result after 6,000 cycles), or when the align enable leaves out ``mbist_mode``.
   * - R3-4
     - ``mbist_en`` falls in mid-march. The controller clears on the next edge, which its gate still passes, but the collars keep their last ``bist_men`` when their gates close.
     - minor
     - None needed. ``bist_en`` is low outside ``mbist``, so the macros ignore the stale command, and the interface asks for a reset before printing.
     - ``clock_gates_tb`` phase ``mbist cut short``: controller idle and every gate closed within 6 cycles
   * - R3-5
     - A map packet arrives between sheets with the map and payload gates closed.
     - serious
     - None needed. ``map_open`` rises on the edge after the header, at least four words before the first map write, and falls with the CRC word. The FIFO's words open the payload gate a cycle before the parser takes them.
     - ``clock_gates_tb`` phases ``map packet`` (8 entries) and ``map reload`` (2,048 entries), each entered with every gate closed
   * - R3-6
     - A register write comes in the first cycle after the configuration gate opens, two writes come back to back, and an offset write is followed at once by line 0.
     - serious
     - None needed. The gate opens with the header, two edges before ``reg_wr``. ``reg_wr`` and ``shadow_load`` hold it for the check that follows, and ``fill_busy`` for the slot limit fill.
     - ``clock_gates_tb`` phases ``first write``, ``back-to-back writes`` (six packets one ``rx_clk`` cycle apart) and ``write then sheet``
   * - R3-7
     - ``rst_n`` falls in a frame or in a map packet with gates open, the receiver stays in reset alone while ``rx_clk`` is stopped, or test mode bypasses the synchronizers. A packet then starts on the receiver's first edge after reset.
     - serious
     - None needed. The enable flops clear with ``rst_sys_n`` and every gated register clears asynchronously, so no region needs an edge in reset. With the receiver in reset the FIFO stays empty and the payload gate stays closed.
     - ``clock_gates_tb`` phases ``reset in a frame``, ``write after reset``, ``reset in a map packet``, ``receiver reset alone`` and ``shift``. It fails when ``en_lane_q`` resets to 1.
   * - R3-8
     - A simulator that clears flops on the edge of the reset and starts them at 0 leaves the gated regions at their power-up values through the first reset, because ``rst_sys_n`` can start low and no gated clock runs in reset. The live registers then read 0.
     - minor
     - None in the RTL, since the clear is level-sensitive in the cells. A bench must hold ``rst_n`` high for three ``sys_clk`` edges before its first reset, as the top-level testbench does.
     - ``clock_gates_tb`` phase ``reset`` (its first run, without the three edges, failed on the live registers)
   * - R3-9
     - Without the synthesis clock gates, each SRAM wrapper's 64 read-data flops get an enable mux on the SRAM read path, which the wrapper's comment says must carry no logic after 6.4 ns of clock-to-output.
     - moderate
     - None needed. The SRAM read paths with the mux meet setup at the slow corner, so the mux stays. The wrapper's comment was corrected.
     - sign-off ``slack`` of the eco and eco3 runs: worst setup +1.16 ns at the slow corner in ``func`` and ``mbist``
   * - R3-10
     - Between sheets ``clk_free`` (186 flops), the receiver (313 flops on ``rx_clk``, mostly FIFO storage) and the root's net to the nine gates still run, and the idle limit is 15% of print power.
     - moderate
     - None needed. On the routed chip idle standard-cell power is 8.66% of print power (7.44 mW against 85.93 mW).
     - idle power check in ``make signoff`` of the eco run
   * - R3-11
     - The timing budget table gives the enable path one period less the gate's insertion. The enable flop is clocked at the end of the ``clk_free`` branch and the gate's clock pin sits on the root, so the path loses the branch's whole insertion delay, which the requirements ask for.
     - minor
     - Word the budget as section Clocks does (one period less the insertion delay of ``clk_free``). The gates' setup checks time it.
     - sign-off ``slack`` in ``func`` and ``mbist`` of the eco and eco3 runs: the gate enables meet setup at every corner
   * - R4-1
     - Every drop 3 in every row and every ``LIMIT`` at 480: each phase holds 512 drops, rows 0 to 2 use 384 of the count and row 3 keeps only nozzles up to 7,679, so nozzles 7,680 to 8,191 fire nothing on any line while their residuals stay at 15. At 300, row 2 is blank from nozzle 4,800 and row 3 entirely.
     - serious
     - The cap decides with the line's totals and spreads the removals along the line (DR-2), so no nozzle range is emptied. At 480 every colour keeps 120 of its 128 drops in every phase.
     - ``+test=phase_spread``, model self-test ``test_phase_cap``
   * - R4-2
     - A stagger table with one phase at two positions passes an adjacency check, and the two positions' counts then let that phase fire twice its limit.
     - serious
     - None needed. A table that is not a permutation is refused at the sheet's start, the last legal table stays and ``STAGGER_ERROR`` is set (R2-6).
     - ``+test=errors``
   * - R4-3
     - A second copy of line L after lines L+1 and L+2 clears and overwrites the slot that L+2 now holds, and a corrupt copy during the lanes' read puts wrong data on the paper.
     - serious
     - None needed. A line below the next expected number is refused (``LINE_ORDER``) before its payload reaches the buffer.
     - ``+test=errors`` (line 1 again, a line after the ``LAST`` line)
   * - R4-4
     - The next sheet's line 0 arrives during the previous sheet's last ticks and lands in a slot that a trailing row still reads.
     - serious
     - None needed. While a sheet prints, line 0 is below the next expected number and is refused, and a sheet's start clears every slot flag.
     - ``+test=first_lines``, ``+test=errors``
   * - R4-5
     - A sheet's ``LIMIT`` shadow and the cap's first restart fall on one edge, so line 0 is capped with the old limits.
     - moderate
     - None needed. The shadows load at line 0's header, more than 1,000 cycles before tick 0 restarts the cap.
     - ``+test=phase_cap`` (limits written before each sheet)
   * - R4-6
     - The stagger changes between the cap's decision and the frame's strobes.
     - moderate
     - None needed. The cap and the lanes read the shadow table, which changes only at a sheet's start.
     - ``+test=stagger``
   * - R4-7
     - A line's CRC passes in the cycle in which the tick clears its slot, and the slot stays valid after a blank read.
     - minor
     - None needed. The valid flag wins, and the slot is next read for a line one slot count later, whose tag differs, or after a sheet's start, which clears every flag.
     - not tested
   * - R4-8
     - At 6 lanes a line is 1,366 windows, and the sixteen phases share eight strobe pins.
     - minor
     - None needed. The goal is 8,192 / 6 + 80 = 1,445 cycles and a line takes 1,381. Phase ``p`` pulses on ``phase_strobe[p mod 8]`` (interface, Phase strobes).
     - sign-off ``bench_line_cycles``
   * - R5-1
     - Line B of R2-1 (drops at every nozzle, ``LIMIT`` 300) under a cap that keeps ``min(drops, limit)`` while it decides as the line passes: rows 0 and 1 fire all 128 drops of each phase, row 2 fires 44 and row 3 none.
     - serious
     - The lanes write the uncapped line into the fire buffer and count each position's drops. The serializer applies the cap with the totals as it reads the line out at the next tick (specification, Phase cap).
     - ``+test=phase_spread``, model self-tests ``test_phase_fit`` and ``test_phase_spread``
   * - R5-2
     - Holding a resolved line takes 256 words, and the align buffer has 128 words beside 14 row slots.
     - serious
     - The fire buffer takes 256 words and the rows at most 12 slots, so the four offsets may add up to at most 4, not 6. Offsets over the sum are refused at a sheet's start with ``OFFSET_ERROR``. The cases that used a sum of 6 now use 4.
     - ``+test=offsets``, ``+test=errors``, model self-test ``test_chip``
   * - R5-3
     - During a tick the lanes write the new line into the words from which the serializer reads the previous one. At 8 lanes they write 8 nozzles a cycle against the serializer's 6 and would overwrite an unread word after about 45 words.
     - serious
     - At more than 6 lanes the lanes start a line ``START_DELAY`` cycles after its tick. A simulation assertion in ``align_ctrl`` stops the run on any word written before it was read.
     - every bench run, at 6 lanes in CI and at 8 lanes by hand (runs/phase_cap_1_2.rst)
   * - R5-4
     - The removed density must reach the next line's residual, but at 8 lanes the next line's lanes read a nozzle's residual before the serializer has decided that nozzle, and the residual port has no third access a nozzle (R2-1).
     - serious
     - A second copy of the decider in the lanes decides the previous line again from its fire buffer word, read with each input word, and adds the removed density to the residual that the lane reads.
     - ``+test=phase_spread`` (second sheet, ``MODE`` 2), ``+test=phase_cap``, ``+test=workload``
   * - R5-5
     - The two deciders part if they start from different totals, limits or accumulators, for example when ``LIMIT`` is written between sheets while a sheet's last frame still waits, or when the next sheet's tick 0 sends it.
     - serious
     - ``phase_cap`` holds the previous line's totals, limits and tick number from the tick that starts a line until the next accepted tick, and both deciders take their start from them. The frame's header fields and stagger table travel with the line.
     - ``+test=phase_spread`` (two sheets with different limits and tables)
   * - R5-6
     - The lanes read an input word and a fire buffer word for the same nozzles. In one SRAM that halves the lanes' read rate.
     - moderate
     - Fire buffer word ``k`` lies in the other SRAM from buffer word ``k``, so both are read in one cycle, and the align SRAMs follow an eight-cycle schedule (specification, Memories).
     - sign-off ``bench_line_cycles``
   * - R5-7
     - The parser's share of the align SRAMs falls from 0.5 to 0.25 words a cycle.
     - minor
     - None needed. The link delivers at most 0.21 words a cycle (64 bits every four ``rx_clk`` cycles at 100 MHz against 117.5 MHz), and line 1 may still follow line 0 at once.
     - ``+test=first_lines``, ``+test=workload``
   * - R5-8
     - A frame is fired two ticks after its line's tick instead of one, so a line lands one line pitch later, and a sheet's last frame needs two ticks after the sheet.
     - moderate
     - None in the chip. The interface and the integration notes (Print timing) state the latency, and a tick outside a sheet sends and fires the waiting frames.
     - every bench run (frames matched to ticks); ``+test=phase_spread``
   * - R5-9
     - The align clock stops between sheets, so a sheet's last frame waiting in the fire buffer would miss the tick that sends it.
     - moderate
     - A waiting line keeps the align and fire clocks' requests up until its frame has been sent.
     - ``+test=phase_spread``, ``+test=stagger`` (frames after each sheet)
   * - R5-10
     - The clocks now run for two ticks after a sheet, and the idle limit is 15% of print power.
     - minor
     - None needed. Two ticks are 25 us of the gap between sheets.
     - idle power check in ``make signoff`` (to run on the new layout)
   * - R5-11
     - Two deciders, the previous line's plane beside each input word and the held totals add logic and flip-flops.
     - minor
     - None needed within the cell ceiling of 64,000. The registers that load once a line or once a word are behind group gates.
     - synthesis cell count (runs/phase_cap_1_2.rst)
   * - R5-12
     - The lanes' decider puts an add and a compare before each lane's residual input.
     - moderate
     - The lanes decide the previous line's drops a cycle ahead of the window that uses them.
     - sign-off timing on the new layout (to run)
