Forwarded clock in placement and early sign-off
===============================================

Two problems with ``tx_clk`` came up while the flow was brought up on a stub core (the real ``clock_reset``, receiver, FIFO, encoder and BIST units, the seven SRAM wrappers and 4,221 flops of placeholder logic). Both are fixed in the files now committed.

Placement abort
---------------

Timing-driven global placement stopped in its first repair pass, first with an error and then with an assertion inside the timer.

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_clock_reset.u_tx_clk_buf/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_clock_reset.tx_q

   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   sta::RequiredCmp::requiredsSave ... rsz::Rebuffer::fullyRebuffer ... gpl::TimingBase::executeTimingDriven

The flow strips every buffer before placement, so ``u_tx_clk_buf``, which carries the divided clock, had been marked dont_touch. That mark also blocked the buffer's supply connection (ODB-0383) and made the resizer fail on the divider net. With the mark removed the assertion remained. It went away when the generated clocks were left out, and also when only the divider net ``tx_q`` was dont_touch. A generated clock at the buffer's output with ``-source`` on the divider flop's clock pin hung in the same step for 30 minutes and was stopped.

The fix marks the two nets on either side of the buffer dont_touch before the floorplan (``keep_clock_cells.tcl``). Buffer removal then keeps the buffer, the resizer leaves the divider net alone, and ``global_connect`` still reaches the cell. ``scan_replace`` skips a flop on a dont_touch net, so ``scan_replace.tcl`` lifts the marks for the swap.

.. list-table::
   :header-rows: 1

   * - setting
     - global placement
   * - buffer cell dont_touch
     - RSZ-3006
   * - no dont_touch, tx clocks defined
     - assertion, abort
   * - no tx clocks
     - passed
   * - generated clock sourced at the divider flop
     - no progress in 30 min
   * - ``tx_q`` and ``core_tx_clk`` nets dont_touch
     - passed, 87 s on the stub

Early sign-off
--------------

The first early sign-off of the stub failed ``sdc`` on four items.

.. code-block:: text

   fail period/func: tx_clk_div: 17.02 ns (at most 8.51, its master's, where no [[timing.clock]] gives its period_ns)
   fail input_delay/shift: rx_valid: no [[timing.port]] gives input_ns
   fail output_delay/shift: phase_strobe[0], phase_strobe[1], phase_strobe[2] and 6 more: no [[timing.port]] gives output_ns

The limits give a period only to a clock named ``tx_clk``. The divided clock at the buffer is now ``tx_clk`` and the forwarded copy on the pin is ``tx_clk_pin``, which takes its master's period. In shift mode ``rx_valid``, ``phase_strobe`` and ``tx_clk`` carry no chain and have no budget in the limits, so they are bounded by ``set_max_delay`` to the 50 ns period instead of a port delay. After these changes the early sign-off of the stub passed ``sdc`` with 30 of 30 items, and so did that of the real design (see ``placement_117mhz.rst``).

Ideal forwarded clock
---------------------

With ``tx_clk`` ideal before the tree, the phase strobes read -4.03 ns, because the data path carries the 4.1 ns output pad and the clock path none. The SDC now sets the two tx clocks propagated, which gives them the buffer and the pad (the divider flop's clock-to-output is missing until ``sys_clk`` itself is propagated), and the strobes read +0.236 ns.
