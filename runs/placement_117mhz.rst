Placement at 117.5 MHz
======================

This run placed the real design (RTL of commit 6bc23bd, ``LANES`` = 8) at 8.51 ns with the func constraints. You repeat it with ``make global_place report_placement images``. The flow ran synthesis, the floorplan and global placement (ORFS steps 3_1 to 3_3), all with ``NUM_CORES`` = 8. The timing below comes from ``flow/scripts/report_placement.tcl``, which loads the slow corner alone, reads ``chinook_func.sdc`` and estimates parasitics from the placement.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (core)
     - 47,799, of which 3,387 buffers and 7,653 scan flops
   * - standard-cell area
     - 0.825 mm2
   * - utilization
     - 51.9%
   * - setup WNS, TNS
     - +0.236 ns, 0.000 ns
   * - worst setup path inside the core
     - +1.155 ns (SRAM read into the wrapper's flop)
   * - worst setup path through logic
     - +1.795 ns, 17 cells
   * - hold WNS (ideal clocks)
     - -0.81 ns
   * - global route estimate
     - 0 overflow, 11.1% of the tracks used (Metal2 25.3%)
   * - run time
     - synthesis 72 s, floorplan 32 s, global placement 128 s

The goal of a worst slack no worse than -0.43 ns is met. ``sys_clk`` is still ideal, so the slack does not include clock skew.

Worst paths
-----------

.. code-block:: text

   slack   depth  start -> end
   0.236   2  u_core.u_fire_serializer.phase_strobe[3]$_DFF_PN0_/Q -> phase_strobe[3]
   1.155   1  u_core.u_align_ram1.u_macro/A_DOUT[22] -> u_core.u_align_ram1.dout[22]$_DFF_P_/D
   1.795  17  u_core.u_line_engine.u_phase_cap.out_live[6]$_DFF_PN0_/Q -> u_core.u_line_engine.u_phase_cap.credit[301]$_DFFE_PN0P_/D
   1.913  12  u_core.u_align_ctrl.eng_start$_DFF_PN0_/Q -> u_core.u_line_engine.line_limit[52]$_DFFE_PN0P_/D
   2.036   9  u_core.u_map_bist0.expect_pipe[2]$_DFF_PN0_/Q -> u_core.u_map_bist2.fail$_DFFE_PN0P_/D

The phase strobes set the worst slack. Their output pad takes 4.1 ns into 8 pF, and the tx_clk pad, which times them, has the same delay less the 5% derate, so about 0.4 ns of the 0.56 ns that the single-period check leaves goes to OCV between two pads.

.. code-block:: text

   8.837 ^ u_core.u_fire_serializer.phase_strobe[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   9.001 ^ place15860/X (sg13g2_buf_8)
  13.100 ^ u_pad_phase_strobe_1/pad (sg13g2_IOPadOut30mA)
  17.020   clock tx_clk_pin (rise edge)
  21.269 ^ u_pad_tx_clk/pad (sg13g2_IOPadOut30mA)
  13.319   data required time (after 0.25 uncertainty and 7.7 output delay)

The deepest logic is the phase cap's credit update, 17 cells from ``out_live[6]``, whose first three cells take 0.9 ns each because the flop drives a large fanout without buffering yet. ``eng_start`` into ``line_limit`` is 12 cells. Both meet the period with 1.8 ns to spare.

Hold
----

Hold is not repaired before the clock tree. The worst case is the SRAM's data input, whose Liberty hold time is 0.94 ns at the slow corner.

.. code-block:: text

   u_core.u_resid_ram.u_macro/A_DIN[0]   required 0.989   actual 0.298   slack -0.690

Every SRAM input will need about 0.7 ns of hold delay unless the tree clocks the SRAMs early. The fire outputs also miss hold by about 0.14 ns against ``tx_clk_pin``, as the specification expects.

Congestion
----------

The placement picture (``placement_layout.png``) shows the cells in the three bands and none in the halos or channels. The RUDY estimate (``placement_rudy.png``) is highest along the pin edges of the align SRAMs and in the middle of the lane band. A global route estimate of the legalized placement (``make place``) found no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          325121         82287           25.31%             0 /  0 /  0
   Metal3          589354        115558           19.61%             0 /  0 /  0
   Metal4          797876         52954            6.64%             0 /  0 /  0
   Metal5         1001237         51414            5.14%             0 /  0 /  0

Note that the flow's own report of the same placement (``3_global_place.rpt``) reads -1.90 ns. The flow loads the slow and fast corners in one session, and the forwarded clock then takes the fast corner's pad delay (1.87 ns) against slow data. Judge the fire port from a single-corner session, as sign-off does.

Early sign-off
--------------

``make signoff_early`` runs ``signoff run signoff/chinook.toml --early`` on the global placement. It reached PARTIAL with no failure.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  26 of 26 items passed
           note: 15306 scan pins have no driver yet, which only an early run allows
           note: timed by set_max_delay alone, with no port budget: enc_a, enc_b, fault_n, mbist_en, rst_n and 1 more
   PASS  sdc          30 of 30 items passed
   PASS  exceptions   3 of 3 items passed
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths ...
   SIGNOFF PARTIAL chinook (not signed off)

The undriven scan pins are the scan inputs and enables that ``scan_replace`` leaves open until the chains are stitched. The multicycle path on ``fire_data`` rests on the serializer, which loads ``fire_data`` only when ``tx_rise`` is set or while ``tx_clk`` is stopped.

Not checked
-----------

The clock tree, timing repair and routing were not run. The shift and mbist modes were read by the early sign-off but not timed.
