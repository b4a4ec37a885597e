Chinook-NCS design review
=========================

The plan was checked against the requirements before design work started, by working concrete failing cases through it. A second reading of the plan and the requirements added the cases R2-1 to R2-6. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in the top-level testbench. Rows marked open are listed in ``signoff/pending`` or in the README's open items.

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
     - Each phase's allowance grows evenly along the line (``limit x groups / 512``), and removed density goes to the residual.
     - ``+test=phase_cap``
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
     - The fire FIFO is a 128-word region of the align SRAMs, and the sum of row offsets is at most 6.
     - trial synthesis (runs/lanes.rst) and placement (runs/placement_lanes6.rst: band A 35%, core 51.3%); ``+test=workload`` ``line_cycles`` 1,381 at 6 lanes
   * - DR-12
     - Hold on ``rx_data`` at the pins misses by the ``rx_clk`` insertion delay at the fast corner.
     - serious
     - The ``rx_clk`` mux and tree are local to the west pads, and the inputs get hold delay for the insertion.
     - sign-off hold in ``func`` and ``mbist`` at the fast corner: in the first whole run no ``rx_data`` path missed; the one func miss (-0.010 ns) was an SRAM data input, repaired since and not yet signed off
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
   * - R2-1
     - The phase cap decides each drop before the line's phase totals are known. With a limit of 300, a line solid in colours 0 and 1 only (256 drops a phase) loses drops that a line-wide count would keep.
     - moderate
     - Open. Deciding with the totals needs the resolved line held for one line period (about 310 words of fire buffer), which cuts the row-offset sum from 6 to 3, and a third residual access per nozzle, which the residual port cannot give at 8 lanes. The removed density still reaches the next line through the residual.
     - open; ``+test=phase_cap`` shows the limits hold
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
