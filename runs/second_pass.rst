Second pass: clock-gated netlist to GDS
=======================================

This pass took the clock-gated RTL of commit 215a34d (synthesis clock gates on groups of four or more enabled flops, and the SRAM wrapper's read enable) from synthesis to a routed layout on the base variant, 8 threads, with ``make final``. A final ECO (``make eco_final eco_gds``, variant ``eco``) then made the netlist edits listed below and repaired on the extraction. The flow scripts are those of commit cfca7f0.

Clock tree
----------

The synthesis gates hang below the plan's four root gates, and the tree builder balances each gate's subtree by itself. It treats a gate's clock pin like a register's, so registers behind two gates end up about 3 ns later than ungated ones. These are the register clock arrivals after the tree at the slow corner, with placement parasitics (``build/exp``, before repair):

.. list-table::
   :header-rows: 1

   * - tree builder settings
     - earliest
     - median
     - latest
     - clock buffers
   * - buffer distance 100 um (the flow's)
     - 2.21
     - 4.53
     - 5.55
     - 3,450
   * - the same with ``-balance_levels``
     - 2.21
     - 4.53
     - 5.55
     - 3,450
   * - buffer distance 200 um
     - 2.14
     - 4.05
     - 4.98
     - 3,250
   * - buffer distance 400 um
     - 2.06
     - 3.78
     - 4.69
     - 3,224
   * - 200 um, ``-no_insertion_delay``
     - 1.92
     - 3.74
     - 4.80
     - 3,320

None of the settings narrows the spread, so the flow keeps its own. A script that put delay cells in front of every early subtree in rounds was tried on the same database. Each round moved the latest arrival later, as the added cells loaded the tree above, and OpenROAD aborted in the ninth round. It is not part of the flow. The spread is left as it is, and the repair after the tree mends hold with 1,867 buffers. This is an open weakness of the clock tree.

With this spread, 119 of the 218 lockup latches are needed, and 99 only cost the func check half a cycle on a scan path (worst -0.60 ns on ``scan_lockup_140`` to ``reg_data[11]``). ``flow/scripts/lockup_latches.tcl`` now takes out, after the tree, each latch whose next flop is clocked no later than its launching flop. The post-tree setup went from -0.60 to +0.15 ns in the flow's two-corner view.

Scan inputs in shift
--------------------

In the first pass the chains began on the deep sys_clk tree, so each scan input needed about 2.7 ns of delay cells, which the rx_data budget in func cannot spare. The chains now begin on the receiver's 41 ungated flops, five or six at the head of each chain. The shift hold repair then needed 88 delay cells (from -1.36 ns), and sign-off's hold check passed in every mode.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - cells, area
     - 40,340 cells, 2.81 mm2 with pads and SRAMs (standard cells about 0.65 mm2)
   * - placement
     - utilization, setup (flow, both corners)
     - 50%, +1.14 ns
   * - clock tree and repair
     - setup, hold (flow)
     - +0.15, +0.05 ns; 1,867 hold buffers; 193 fire port delay cells; 88 shift delay cells
   * - global route
     - overflow, usage
     - 0, 17.7% (Metal2 28.9%, Metal3 27.7%)
   * - detailed route
     - DRC markers
     - 0 (13 antenna nets repaired and routed again)
   * - repair on the extraction at 1.12 and 0.88 times capacitance
     - setup before, after
     - -2.03, +0.058 ns; hold +0.052 ns; 504 cells changed, 2,882 nets routed again, 0 DRC markers, 1 antenna net left

Sign-off of the routed base layout
----------------------------------

A sign-off run of the timing, electrical, clock and layout checks on ``base/6_final.odb`` (``build/signoff/pass3_timing``) gave:

- hold met in every mode and corner, so the three hold rows of the first pass came out of ``signoff/pending``;
- setup -0.987 ns at the slow corner on 22 endpoints, from weak drivers on nets that detour around the SRAM rows, for example ``place11819`` (``buf_1``) into 291 fF;
- 245 slew misses, nearly all on the clock gates' ``SCE`` pins: the shift enable is constant in every mode, so no repair buffers its 235 loads;
- port skew 1.12 ns on all 32 fire registers. Sign-off traces each scan-out mux to the register on either input, so a chain that ends on a late gated branch reads as a fire port register about 3 ns after the others;
- clock slew over 150 ps at the typical corner on 127 register pins: spare flops that share one leaf with a 2.1 mm wire, and leaves whose buffer the tree builder placed up to 500 um from its registers (``clkbuf_4_8_0__32019_``);
- a crossing miss: a lockup latch after the first stage of a read-pointer synchronizer.

Final ECO
---------

``make eco_final`` starts from ``base/6_final.odb`` in a variant of its own. Its netlist edits (``flow/scripts/eco_edits.tcl``) keep each synchronizer's first stage off the lockup latches by moving the second stage behind it in its chain, and drive the shift enable through a tree of 34 ``buf_4`` cells. The repair then reads the extraction at sign-off's RC corners, upsizes drivers that the extracted wires overload, and buffers those already at their largest size (``flow/scripts/eco_drivers.tcl``).

Two further edits were tried and dropped, because the detailed route of the ECO did not converge with them:

.. list-table::
   :header-rows: 1

   * - edit
     - detailed route of the ECO
   * - each spare flop on its own nearby leaf, and each chain ending on a fire port register
     - 845 markers after 17 iterations, then 600 to 800; stopped. A route limited to four iterations showed 713 shorts, 610 of them on the leaf nets that took a spare flop and most of the rest on the moved chain ends, against the supply straps on Metal4 and Metal5
   * - each chain ending on a fire port register, no spare moves
     - 260 markers after many iterations; stopped
   * - neither
     - 0 markers

So the spare flops' clock slew and the port skew remain open. The fix for both belongs in the scan and clock tree stages (one spare flop a leaf when the tree is built, and chains that end on fire port registers when they are stitched), where the main route places the wiring; it has not been run.

Sign-off of the final ECO
-------------------------

Both ECO databases went through ``make signoff`` in full, the sign-off command and the own checks. The first (variant ``eco``, output ``build/signoff/chinook``) had the edits above without the driver mending. The second (variant ``eco2``, output ``build/signoff/chinook_eco2``) is what the committed scripts make, with the drivers mended and up to three rounds of antenna repair; its variant has its own name only because the first one occupied ``eco``. A clean ``make signoff`` builds the same database in ``eco``.

.. list-table::
   :header-rows: 1

   * - check
     - ``eco``
     - ``eco2``
   * - setup, slow corner, func and mbist
     - -1.313 ns, 3 endpoints (``_55686_``, an ``a221oi_1``, into 427 fF)
     - -0.698 ns, 3 endpoints (``place11819`` into 327 fF)
   * - hold, every mode and corner
     - met
     - met
   * - slew, slow corner
     - 10 pins, worst 8.18 ns
     - 1 pin, ``u_pad_test_mode/p2c`` 1.64 ns against 1.2
   * - capacitance, slow corner
     - 6 pins, worst 427.5 fF
     - 3 pins, worst 337.5 fF
   * - antenna
     - 2 nets on the new shift enable tree
     - passed
   * - port skew, clock slew
     - 1.12 ns; 127 pins, worst 460 ps
     - 1.12 ns; 127 pins, worst 460 ps
   * - crossings, equivalence, structure, placement, grid, macros, parasitics, corners, constraints
     - passed
     - passed
   * - gate-level runs, RTL match, LVS, mutants, power, IR drop
     - passed; 76.3 mW; 0.45%
     - passed; 76.3 mW; 0.45% (VDD), 0.42% (VSS)
   * - DRC
     - passed (density included)
     - passed (density included)
   * - scan shift, four-state, utilization, decap gaps, spare distance, TopMetal2 spacing
     - passed (55.12%, 4.80 um, 185.7 um, 0 places)
     - passed (55.13%, 4.80 um, 185.7 um, 0 places)
   * - idle power (own check)
     - 19.63% of print (10.41 against 53.06 mW), limit 15%
     - 19.63% of print (10.42 against 53.07 mW), limit 15%

The preview of 9.5% (``runs/idle_power.rst``) was taken on the synthesized netlist without a clock tree. On the routed chip the tree's buffers above the clock gates run between sheets, and they raise idle power to about 20% of print. This has not been traced further.
