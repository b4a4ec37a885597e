Third pass: root clock gates and closure
========================================

The second pass left the chip with idle power at 19.6% of print power, register clock arrivals spread over 3 ns at the slow corner and 1,867 hold buffers, and misses on setup, slew, capacitance, port skew and clock slew (``runs/second_pass.rst``). This pass changed the clock architecture in the RTL and fixed each class of miss in the stage where it arises, then rebuilt the chip from synthesis with ``make signoff`` (variants ``base`` and ``eco``, 8 threads). A trial of the same flow on the RTL before its last two bug fixes (variant ``p4``) was judged at global route and then routed to test the later stages.

Clock structure
---------------

Cause. The synthesis gates on groups of flops hung below the plan's four root gates, and about 2,700 flops (the align control, the configuration registers, the parser) ran on the ungated root. The tree builder balances each gated net by itself, so each level of gating added its own insertion delay, and the tree above the 201 gates kept running between sheets.

Fix. ``sys_clk`` now feeds nine ``clock_gate`` cells in ``clock_reset`` and nothing else: the lanes, the map banks, the residual bank, the fire path, the align control, the configuration registers, the MBIST controller, the parser's payload path, and one gate held open (``clk_free``) for what runs between sheets. The synthesis gates are gone. Every enable comes from a flop on ``clk_free`` (specification, section Clocks, Enable timing). The change was reviewed by working failing cases through it (design review R3-1 to R3-11), and ``tests/unit/clock_gates_tb.sv`` compares the gated core with a copy whose gates are held open on every edge.

.. list-table:: Flops behind each root gate (synthesized netlist)
   :header-rows: 1

   * - branch
     - flops
     - SRAMs
   * - lane
     - 3,835
     -
   * - align
     - 1,642
     - 2
   * - config
     - 528
     -
   * - payload
     - 381
     -
   * - map
     - 280
     - 4
   * - free
     - 186
     -
   * - fire
     - 167
     -
   * - resid
     - 84
     - 1
   * - mbist
     - 34
     -
   * - rx_clk (not gated)
     - 313
     -

``flow/scripts/balance_gates.tcl`` then brings the subtrees together after the tree is built. It measures each gate's mean register arrival with placement parasitics and puts ``sg13g2_buf_2`` cells (about 0.11 ns each at the slow corner) ahead of the early gates. After routing, ``flow/scripts/rebalance_gates.tcl`` sets the counts again on the extraction at sign-off's RC corners, adding or taking out buffers, since the routed wires move the medians apart again.

.. list-table:: Subtree mean arrival at the slow corner, variant base (ns)
   :header-rows: 1

   * - gate
     - tree as built
     - after balancing (placement)
     - median after routing
     - buffers after rebalancing
   * - align
     - 3.796
     - 3.794
     - 3.722
     - 0
   * - config
     - 2.736
     - 3.739
     - 3.543
     - 12
   * - fire
     - 2.789
     - 3.791
     - 3.989
     - 8
   * - free
     - 2.746
     - 3.750
     - 3.586
     - 11
   * - lane
     - 3.152
     - 3.758
     - 3.477
     - 8
   * - map
     - 2.985
     - 3.787
     - 3.638
     - 9
   * - mbist
     - 2.224
     - 3.815
     - 3.857
     - 15
   * - payload
     - 2.491
     - 3.790
     - 3.736
     - 13
   * - resid
     - 2.773
     - 3.779
     - 3.544
     - 12

The repair after the tree added 146 hold buffers, against 1,867 in the second pass, with a setup slack of +1.15 ns in the flow's view. On the trial p4, routed and extracted, the flops' arrivals lay between 3.00 and 3.89 ns (0.88 ns), with the fire subtree 0.5 ns late and the lane subtree spread over 0.52 ns by itself. That result is why the rebalancing on the extraction was added.

Scan ends and lockup latches
----------------------------

Each chain now ends on the register that drives its ``fire_data`` pad, so the pin is driven by that register alone in every mode and the scan-out mux is gone. Each synchronizer's second stage follows its first in the chain. The chains have 931 or 932 flops. The scan stage put in 23 lockup latches, and the settling after the tree took out 5.

Long nets, slew and capacitance
-------------------------------

Every repair after placement (the scan stage, the repair after global route and both ECOs) now limits wires to 600 um (``flow/scripts/long_nets.tcl``). The scan stage buffered 439 long wires (560 buffers) and the repair after global route 607 more (848 buffers). The final ECO buffers a capacitance miss halfway between the driver and its loads, since every buffer size has the same 300 fF limit. ``test_mode`` has a ``sg13g2_buf_4`` beside its pad. The line engine's window base is registered for each lane (``lane_nozzle``) instead of broadcast.

The mode and gain fields are still read by every lane from one register each. Copies made for each lane were merged back into one flop by synthesis, so they were taken out again.

Global route
------------

At the layer adjustments of the second pass (0.65 on Metal2, 0.5 on Metal3) the first global route of the trial p4 had no overflow, but the reroute after the repair ended with 3,036 tiles over by one track, mostly vertical, over the lanes (GRT-0116). The root gates leave the enabled flops with their own muxes, which added about 10% of cells. At 0.55 and 0.45 the same placement routed with no overflow before and after the repair (Metal2 28.7%, Metal3 27.7%).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value (variant base)
   * - synthesis
     - cells
     - 53,131 with 12,168 buffers that the floorplan removes; 9 clock gates
   * - placement
     - utilization
     - 52% after legalization, 53% after scan
   * - clock tree and repair
     - setup, hold (flow), hold buffers
     - +1.15 ns, +0.02 ns, 146 hold buffers, 83 balance buffers, 172 fire port delay cells
   * - global route
     - overflow, repair
     - 0; 848 buffers on 626 nets, 123 hold buffers
   * - detailed route
     - DRC markers, antennas
     - 0, 0

Sign-off runs
-------------

Every run below is ``make signoff`` from a clean checkout with ``build/`` linked to the shared build folder, at 7 or 8 sign-off cores. The DRC decks took about an hour of each run.

.. list-table::
   :header-rows: 1

   * - run
     - commit, variant
     - verdict and misses
   * - ``build/signoff/chinook`` (``--record``)
     - 1b034db, eco
     - SIGNOFF FAIL: 25 checks passed, DRC and LVS clean. Setup (+1.158 ns), slew, capacitance and port skew met, so their pending rows failed as stale. Clock slew 438 ps at typical on ``u_line_engine.busy``, 31 of 7,528 register clock pins over 150 ps. Own checks: idle power 8.66% (PASS), clock arrival spread 0.641 ns (FAIL), the rest PASS.
   * - ``build/signoff/chinook_eco3`` (``--record``)
     - f628e4c, eco3
     - SIGNOFF FAIL: 28 checks passed, DRC (58 minutes) and LVS clean, clock slew, port skew, slew and capacitance met in every mode and corner. Hold missed by 0.055 ns at the fast corner on 2 endpoints (``u_align_ctrl.lw_fill[0]`` to ``u_clock_reset.en_align_q``). Its figures are the ones in ``runs/signoff.csv``.
   * - ``build/signoff/release`` (``--release``)
     - 900b189, eco3fix
     - SIGNOFF PASS chinook: 30 passed; not applicable: frozen, rebuilt, levels, faults; own checks: 1 failed (clock arrival spread 0.731 ns against 0.5)

Clock slew
~~~~~~~~~~

Sign-off's lines on the eco run were ``fail slew/func/typ_1p20V_25C: 437.76 ps (at most 150), u_core.u_line_engine.busy$_DFFE_PN0P_/CLK; 31 of 7528 pins over``. Every one of the 31 pins sat on a leaf whose wire reached registers up to 1.5 mm away: the free branch's registers, which sit beside their pads around the die (the encoder and fault synchronizers, the gate enables, the status flags), spare flops, and lockup latches on the receiver's tree (HPWL of the leaf nets 300 to 1,545 um with 6 or 7 sinks). The final ECO now gives each group of registers more than 150 um from its leaf buffer a ``sg13g2_buf_8`` of its own at the group's centre, fed from the same leaf net (``eco_edits.tcl``, 64 buffers on eco3). On eco3 the clock slew check passed in every mode and corner.

The new buffers moved the clocks of a few gate-enable flops by about 0.1 ns after the final ECO had timed them on estimated wires, and eco3 missed hold by 0.055 ns at the fast corner on two endpoints (``u_align_ctrl.lw_fill[0]`` to ``u_clock_reset.en_align_q``). The last round ``eco_fix`` repairs on the final ECO's own extraction (15 hold buffers on eco3fix).

Clock arrival spread
~~~~~~~~~~~~~~~~~~~~

The subtrees' medians now agree within 0.1 ns, but the arrivals inside the largest subtrees spread by themselves: on eco at the slow corner the lane subtree ran from 3.48 to 4.04 ns and the align subtree from 3.39 to 3.99 ns, a few leaves late or early against 5% to 95% ranges of about 0.3 ns. The register spread was 0.641 ns against the 0.5 ns budget (3.52 to 4.16 ns), against 2.75 ns in the second pass. On the release database eco3fix it is 0.731 ns (flops 3.51 to 4.19 ns, a lockup latch at 4.24 ns), since the final ECO's buffers for far registers delay the registers they serve by about 0.1 ns. Balancing whole subtrees cannot take it lower. The next step is a leaf-level balance after the tree (delay in front of the early leaves of each subtree), which has not been tried.

Before and after
----------------

.. list-table:: Second pass (eco2, sign-off of commit 6588cca) against the release (eco3fix, release run of commit 900b189)
   :header-rows: 1

   * - figure
     - second pass
     - release
   * - worst setup, slow
     - -0.698 ns, 3 endpoints
     - +1.134 ns
   * - worst hold, every corner
     - +0.004 ns
     - +0.038 ns
   * - slew and capacitance misses
     - 1 and 3 pins
     - 0
   * - port skew at the fire registers
     - 1.12 ns
     - met (0.5 ns limit)
   * - register clock pins over 150 ps, typical
     - 127
     - 0
   * - register clock spread, slow
     - 2.75 ns (flops)
     - 0.731 ns (0.5 ns budget, open)
   * - hold buffers
     - 1,867 after the tree
     - 434 cells named ``hold*`` in all
   * - idle against print power
     - 19.63%
     - 8.91% (7.70 mW against 86.45 mW)
   * - print power, standard cells
     - 53.07 mW
     - 86.45 mW
   * - sign-off verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS (one own check open)
