Placement at 6 lanes
====================

This run placed the RTL of commit d4a7221 (``LANES`` = 6, phase strobes launched on tx_clk's rising edges) at 8.51 ns with the func constraints, as its own flow variant. You repeat it with ``make place report_placement images check_floorplan FLOW_VARIANT=trial NUM_CORES=6``, and the band figures with ``CHINOOK_DB=build/flow/results/ihp-sg13g2/chinook/trial/3_place.odb openroad -no_init -no_splash -exit flow/scripts/band_utilization.tcl``. Timing comes from ``flow/scripts/report_placement.tcl`` on the global placement, with the slow corner alone, 5% derates, 0.25 ns setup uncertainty and parasitics estimated from the placement. ``sys_clk`` is still ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes, 6bc23bd (placement_117mhz.rst)
     - 6 lanes, d4a7221
   * - cells at synthesis
     - 50,314
     - 50,489
   * - standard cells after global placement
     - 47,799
     - 47,506
   * - standard-cell area
     - 0.825 mm2
     - 0.801 mm2
   * - utilization
     - 51.9%
     - 51.3%
   * - setup WNS, TNS
     - +0.236 ns (phase_strobe), 0
     - +1.157 ns (SRAM read), 0
   * - worst path through logic
     - +1.795 ns, 17 cells
     - +2.173 ns, 11 cells
   * - worst phase_strobe slack
     - +0.236 ns
     - +6.288 ns
   * - hold before repair
     - -0.81 ns
     - -0.66 ns

The goal of a worst slack no worse than -0.43 ns at placement is met with 1.16 ns to spare. The worst paths are the SRAM reads into the wrappers' flops, which have one cell and no logic, and then the parser's write handshake:

.. code-block:: text

   1.157   1 u_core.u_align_ram0.u_macro/A_DOUT[34] -> u_core.u_align_ram0.dout[34]$_DFF_P_/D
   2.173  11 u_core.u_align_ctrl.write_known$_DFFE_PN0P_/Q -> u_core.u_packet_parser.lw_word[5]$_DFFE_PP_/D
   2.410   8 u_core.u_align_ctrl.write_known$_DFFE_PN0P_/Q -> u_core.u_align_ctrl.lw_data_q[54]$_DFFE_PP_/D
   6.288   2 u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_/Q -> phase_strobe[0]

Bands
-----

The fire FIFO lives in the align SRAMs (DR-11), so band A holds only the parser, the configuration, the align control and the serializer. Its cells take 35% of the band, counted over the band's full width with its channel:

.. code-block:: text

   band A: 13775 cells, 230993 um2 in 660156 um2 (347 um high), 35.0%
   lane band: 20851 cells, 348359 um2 in 837877 um2 (441 um high), 41.6%
   band B: 11199 cells, 196543 um2 in 660147 um2 (347 um high), 29.8%

The floorplan check passed 12 of 12 items on this placement. The pictures are ``placement_layout.png`` and ``placement_rudy.png`` (RUDY congestion estimate). Hold is repaired after the clock tree, so the -0.66 ns here is expected. Not run here: the global-route estimate of this variant, and the shift and mbist modes, which only the early sign-off reads.
