First pass to GDS
=================

This pass took the RTL of commit d4a7221 (``LANES`` = 6) from the legalized placement to a filled GDS with ``make scan cts grt route final gds``, 8 threads, on the base variant. It then ran ``signoff run signoff/chinook.toml`` on that layout (output in ``build/signoff/chinook_first``).

Figures by stage
----------------

Timing is from ``make report_corners``, one corner a session, func mode. Placement and the clock tree use placement parasitics, the routed layout the flow's extracted SPEF (nominal RC).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - slow
     - fast
   * - clock tree (``4_cts.odb``)
     - setup WNS, TNS
     - +0.888, 0
     - +2.159, 0
   * -
     - hold WNS
     - +0.081
     - +0.041
   * -
     - fire port setup, hold
     - +3.63, +1.81
     - +6.94, +0.33
   * - global route (``5_1_grt.odb``)
     - overflow
     - 0 (Metal2 29.2%, Metal3 24.9%)
     -
   * -
     - flow's own repair, both corners
     - setup met, hold +0.040
     -
   * -
     - antenna after repair (30% margin)
     - 0 nets
     -
   * - detailed route (``5_route.odb``)
     - DRC markers
     - 0 (766 s, then 10 antenna nets repaired and routed again)
     -
   * -
     - wire length, vias
     - 2,975,852 um, 359,597
     -
   * - final (``6_final.odb``)
     - setup WNS, TNS
     - -1.189, -132.06
     - +3.119, 0
   * -
     - hold WNS
     - -0.060
     - -0.005
   * -
     - cells, area, utilization
     - 53,189 cells in 0.939 mm2, fill and decap left out, 55.08% of the core with the SRAMs
     -

The decap step filled 8,649 gaps with 37,364 ``sg13g2_decap_8``, and the widest gap of fill alone is 4.80 um. Every cell is within 186 um of one of the 60 spare groups.

Setup after routing
-------------------

All 217 failing endpoints at the slow corner start at one register.

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        4    0.055    0.354    0.559    3.186 ^ u_core.u_align_ctrl.write_known$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        1    0.169    1.573    1.395    4.580 v _44566_/Y (sg13g2_nand2_1)
        4    0.207    2.719    2.850    7.430 ^ _44567_/Y (sg13g2_a21oi_1)
       16    0.279    1.808    1.657   10.125 ^ _76201_/Y (sg13g2_nor2_2)
                                      -1.189   slack (VIOLATED)

The cells did not move between global and detailed routing. ``_44567_`` sits 360 um north of its driver, on the far side of the ``u_map_ram0`` row, and the routed net detours around the macro, whose Metal1 to Metal4 are blocked and whose Metal5 carries the supply straps. The global route estimate of these nets was far shorter, so the repair at global route saw no violation. Sign-off, with 1.12 times the nominal capacitance, read -2.03 ns and found 67 slew and 36 capacitance misses of the same kind.

The ``eco`` stage (``eco_repair.tcl``) now repairs on the extracted wires: it extracts in a session of its own, since extraction drops the router's patches from the database, then runs ``repair_design`` and ``repair_timing``, unroutes every changed net and every net on an SRAM or pad pin (their wires read back as diagonal segments, DRT-1010), and routes them again. Its first trial on this layout (variant ``eco``) found 30 slew, 37 capacitance and 1 setup violation, added 24 buffers and 17 hold buffers, and routed with 0 markers after an antenna repair on 8 nets. It unrouted 2,396 nets, most of them on SRAM pins, and took about 15 minutes. The trial ran the script, the final stage and the GDS through ORFS by hand on a copy of the base results, because the stamps of a new variant would have restarted the flow at the floorplan.

.. list-table::
   :header-rows: 1

   * - final layout, func mode
     - before the repair
     - after it
   * - setup WNS, TNS, slow
     - -1.189, -132.06
     - +0.376, 0
   * - setup WNS, fast
     - +3.119
     - +3.115
   * - hold WNS, slow
     - -0.060
     - +0.072
   * - hold WNS, fast
     - -0.005
     - +0.055
   * - fire port setup, slow
     - +3.88
     - +4.39
   * - fire port hold, fast
     - +0.39
     - +0.42
   * - DRC markers of the router
     - 0
     - 0
   * - utilization, widest fill-only gap, farthest cell from a spare group
     - 55.08%, 4.80 um, 185.6 um
     - 55.10%, 4.80 um, 185.6 um

The worst setup path after the repair is still the ``write_known`` cone, now at +0.376 ns with nominal RC.

.. code-block:: text

   worst setup endpoints: slack, start, end
      0.376 u_core.u_align_ctrl.write_known$_DFFE_PN0P_/Q -> u_core.u_packet_parser.lw_word[2]$_DFFE_PP_/D
      0.525 u_core.u_line_engine.windows_on$_DFFE_PN0P_/Q -> u_core.u_line_engine.u_resid_ctrl.read_units[2]$_DFFE_PN0P_/D
   worst hold endpoints: slack, start, end
      0.072 u_core.u_packet_parser.lw_data[13]$_DFFE_PP_/Q -> u_core.u_map_ram2.u_macro/A_DIN[13]

Sign-off of this pass
---------------------

.. code-block:: text

   FAIL  electrical   13 of 28 items passed
   FAIL  slack        49 of 60 items passed
           fail setup/func/slow_1p08V_125C: -2.0318 ns ... 251 of 15562 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.045398 ns ... lw_data[46] to u_map_ram2 A_DIN[46]
           fail hold/shift/slow_1p08V_125C: -2.7483 ns, rx_data[2] to ... s5_left0[2]/SCD; 22 of 15550 endpoints miss
   FAIL  clocks       16 of 21 items passed
           fail port_skew/func/slow_1p08V_125C/sys_clk: 0.53267 ns (at most 0.5), phase_strobe[5] register
           fail slew/func/typ_1p20V_25C: 255.15 ps (at most 150), spare_g13_flop/CLK; 9 of 7304 pins over
   FAIL  gatesim      23 of 24 items passed
           fail final/test=mbist: outputs not low in reset (while rst_n is low): fire_data 000008
   FAIL  routing      5 of 6 items passed
           fail top_layer: 59 nets above Metal5: enc_a on TopMetal2 ...
   PASS  lvs          24 of 24 items passed

Every other check that finished passed: lock, design, size, bench, structure, placement, antenna, grid, parasitics, crossings, equiv, rtl, corners, macros, coverage, mutants, power, ir, constrained, exceptions, sdc.

Sign-off of the repaired layout
-------------------------------

The full sign-off of the ``eco`` variant (``signoff run signoff/chinook.toml -D variant=eco --out build/signoff/chinook``) was started in the background. Its first groups gave:

.. code-block:: text

   FAIL  electrical   13 of 28 items passed
           fail slew/func/slow_1p08V_125C: 33 pins over; worst _82008_/A 4.446 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 20 pins over; worst place13354/X 380.2 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 4 pins over; worst u_core.u_map_ram0.u_macro/A_DIN[59] 0.7305 ns (at most 0.476)
   FAIL  slack        55 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.30173 ns, write_known to lw_word[2]; 4 of 15562 endpoints miss
           fail hold/shift/slow_1p08V_125C: -2.7624 ns, rx_data[2] to ... s5_left0[2]/SCD; 21 of 15550 endpoints miss
   FAIL  clocks       16 of 21 items passed
           fail port_skew/func/slow_1p08V_125C/sys_clk: 0.53602 ns (at most 0.5)
           fail slew/func/typ_1p20V_25C: 264.96 ps (at most 150), spare_g13_flop/CLK; 9 of 7304 pins over

So the repair took setup from -2.03 to -0.30 ns and cleared the hold misses of func and mbist, but left 33 slew and 20 capacitance misses at the slow corner.

The DRC of the first pass found only the density rules below and the Pad.fR markers between the kit's bond pads and I/O cells, which sign-off notes and does not count. The extra rules of table 0 were still running.

.. code-block:: text

   AFil.g   Activ 31.72%   (at least 35%)
   GFil.g   GatPoly 12.47% (at least 15%)
   M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h   28 windows of 800 um under 25%

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - change, not yet signed off
   * - setup, slew, capacitance
     - nets detouring around the SRAM rows, unseen at global route
     - ``eco`` stage (signed off in part above, misses remain), and a 15% slew and capacitance margin (``SLEW_MARGIN``, ``CAP_MARGIN``)
   * - hold in shift
     - rx_data and the scan inputs reach registers on sys_clk's whole tree with a minimum input delay of 0
     - ``shift_hold.tcl`` repairs hold with the shift constraints after the func repair (pass 2: -2.79 to +0.05 ns)
   * - hold on SRAM data
     - 0.04 ns of flow margin, less than sign-off's RC corners take away
     - ``HOLD_SLACK_MARGIN`` 0.05, and the hold repair in the ``eco`` stage
   * - clock slew at spare flops
     - the spare flops hang on the sys_clk root net, which the tree drives only at its root
     - ``post_cts.tcl`` moves each spare flop to the nearest leaf with room
   * - gatesim in test mode
     - three chains ended on flops without reset, whose value the scan-out mux shows while rst_n is low
     - ``scan_chains.tcl`` ends every chain on a flop with a reset
   * - port skew on ``phase_strobe[5]``
     - its register is on a leaf 0.53 ns earlier than the mean of the 32 fire registers
     - none yet
   * - routing top layer
     - the 59 signal ports are the pads' TopMetal2 bond pins, and the limit counts ports
     - none, a question for the owner of the limits
   * - density
     - Activ and GatPoly fill left out (``-rd no_activ``), metal windows not traced
     - none yet, a tiled fill of our own is needed

Not checked
-----------

The changes in the table above were run through detailed routing in pass 2 (base variant, ``make gds``), whose repair after routing, final stage and GDS were still running when this was written. None of them has been signed off. The idle power check needs a finished sign-off with power, and the clock slew check cannot run, because no SDC sets a clock-path slew limit and the ``tx_clk`` pad's output has no parasitics in the flow's SPEF.
