Idle power and clock gates on enabled flops
===========================================

The requirement holds idle standard-cell power between sheets, clock running, to 15% of the power while printing, over the workload's two windows. The four root gates of the plan stop the lanes, the map and residual banks and the fire path, but a preview on the synthesized netlist of commit d4a7221 gave 44.4%: 2,763 of about 7,600 flops stay on the ungated root (``align_ctrl`` 1,494, ``config_regs`` 544, ``packet_parser`` 422), and most of them only hold between sheets.

Fix
---

Synthesis now runs Yosys's ``clockgate`` pass before the flops are mapped (``flow/scripts/synth_clock_gates.tcl``, which sources the stock ORFS script with ``dfflibmap`` wrapped). It puts an ``sg13g2_slgcp_1`` on each group of at least four flops that share an enable and removes their enable muxes. The script drives every new gate's ``SCE`` from the shift enable of the root gates (``test_mode & scan_en``), so shift pulses pass every gate (DR-6). The SRAM wrapper now loads its read register only after a read, which turns the 448 read-data flops into gated flops too, with the macro output still going straight to the flop's D pin.

Preview figures
---------------

Both windows were computed the same way with ``flow/checks/idle_power.py --own-print --spef none`` on the synthesized netlists: typical corner, no clock tree and no wires, pads and SRAMs left out, the gates' own power included. These are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - netlist
     - idle mW
     - print mW
     - idle / print
   * - without clock gates (variant trial, d4a7221)
     - 39.683
     - 89.354
     - 44.4%
   * - clock gates on groups of 4 or more (197 gates, 4,413 flops)
     - 4.894
     - 40.705
     - 12.0%
   * - the same with the wrapper's read enable
     - 3.473
     - 36.699
     - 9.5%

With every clock driver forced to 0.15 ns of slew, the last line reads 10.5%. In the clock-gated netlist the largest idle items are the flops without any enable in ``align_ctrl`` (configuration copies, row slot registers and slot flags) and the MBIST controller's command registers.

Checks on the gated netlist
---------------------------

- All 12 bench runs passed on the clock-gated synthesized netlist from zeros, all ones and three random seeds, 60 of 60, after the bench's power-up reset was moved after three clock edges (a random start with a reset synchronizer at 0 made the fall of ``rst_n`` no edge).
- All 201 ``sg13g2_slgcp_1`` have ``SCE`` on the shift-enable net, each inserted gate drives only flop clock pins, and no synchronizer stage or root-gate enable flop sits behind an inserted gate.
- The placement of the gated design (variant pass2) passed the floorplan check (12 of 12), the supply check and the early sign-off (lock, sdc, constrained, exceptions), with a worst setup slack of +1.157 ns at the slow corner (ideal clocks), 39,639 cells and 49.6% utilization.

Not yet done: the idle figure on the routed, extracted chip, which needs the sign-off's power run of the gated layout.
