Fire port hold after the clock tree
===================================

The first clock tree (``make cts``, RTL of commit d4a7221) met setup and hold everywhere inside the core, but a single-corner session (``make report_corners``) showed every fire output missing hold by up to 1 ns at both corners.

.. code-block:: text

   fire_data[20] (output)                  3.91    3.01   -0.90 (VIOLATED)      fast
   fire_data[20] (output)                  8.02    7.02   -1.00 (VIOLATED)      slow

Cause
-----

The output flops and the ``tx_clk`` divider sit on the same sys_clk tree within 0.14 ns of each other, so the clocks are not the cause. The pads are. Into 8 pF the ``tx_clk`` pad rises in 2.20 ns at the fast corner while a data pad falls in 1.38 ns, and the drive chips capture on the rising edge of ``tx_clk``.

.. code-block:: text

   0.271    1.627 v u_core.u_fire_serializer.fire_data[20]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.380    3.007 v u_pad_fire_data_20/pad (sg13g2_IOPadOut30mA)
   ...
   0.090    1.758 ^ u_core.u_clock_reset.u_tx_clk_buf/X (sg13g2_buf_8)
   2.202    3.960 ^ u_pad_tx_clk/pad (sg13g2_IOPadOut30mA)

The flow cannot mend this itself. With both corners loaded the forwarded clock's latency mixes the corners, so the flow would chase misses that are not there.

Fix
---

``post_cts.tcl`` puts a false path on the fire port for the flow's own repair. ``fire_hold.tcl`` then loads the fast corner alone and adds ``sg13g2_dlygate4sd3_1`` cells in front of each fire pad until its hold slack reaches ``FIRE_HOLD_MARGIN``. The setup check of the fire port has a full ``tx_clk`` period (multicycle), so it can take the delay.

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - no delay cells
     - margin 0.05 ns
     - margin 0.3 ns
   * - delay cells
     - 0
     - 93
     - 127
   * - fire hold, fast
     - -0.902
     - +0.053
     - +0.33
   * - fire hold, slow
     - -0.996
     - not measured
     - +1.81
   * - fire setup, slow
     - +6.46
     - +4.21
     - +3.63

The margin was raised from 0.05 to 0.3 ns because the global route estimate of the first layout (guides read into a single-corner session) gave ``phase_strobe[5]`` 0.47 ns less hold at the fast corner than the placement estimate did. The difference is the clock arrival at the strobe flops, which moves with the clock wires' parasitics.
