Timing exceptions of release 1.0
================================

The release 1.0 sign-off run (signoff 1.6d, variant eco3fix, verdict PASS) times 57,341 endpoints over the modes ``func``, ``shift`` and ``mbist``, and 6,535 of them lie under an exception. The run counts an endpoint once for every path exception that reaches it, in each mode, at the mode's first corner (``slow_1p08V_125C``). An endpoint that a ``set_max_delay`` and a ``set_false_path -hold`` both reach is therefore counted twice. Case analysis is among the run's 18 exceptions but has no endpoint count, so its rows read "not counted". The exception calls are the same at all three corners of each mode.

The tables below are generated from the run's own audit by ``flow/scripts/exception_table.py``. You regenerate them with:

.. code-block:: text

   python3 flow/scripts/exception_table.py build/signoff/release --rst runs/exceptions.rst

The script takes each covered-endpoint count from the mode's audit and matches it to the SDC line that made the call. It reads the reason from the comment above that line and writes the tables between the two comment markers of this document. It fails, and writes nothing, if the rows do not add up to the run's ``excepted_endpoints``, or if a count cannot be attributed to a call, a line of the committed SDC or a comment. It also fails if the number of exceptions or timed endpoints differs from the run's, or if a top-level SDC file has changed since the run.

.. exception table begins

.. list-table:: func mode, 170 of 19,114 timed endpoints excepted
   :header-rows: 1
   :widths: 14 30 12 8 36

   * - constraint
     - command
     - kind
     - endpoints
     - reason
   * - ``flow/sdc/chinook_func.sdc:10``
     - ``set_case_analysis 0 [get_ports test_mode]``
     - case analysis
     - not counted
     - test_mode low selects rx_clk at the test mux and the synchronized resets.
   * - ``flow/sdc/chinook_func.sdc:12``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - case analysis
     - not counted
     - scan_en low holds every scan flop on its functional input.
   * - ``flow/sdc/fire_port.tcl:12``
     - ``set_multicycle_path -setup 2 -start -from [get_clocks sys_clk] -to $fire_outputs``
     - multicycle, setup 2
     - 32
     - fire_data and phase_strobe change only on the sys_clk edges on which tx_clk rises, or would rise while it is stopped, and are captured on the next rising edge of tx_clk, 17.02 ns later.
   * - ``flow/sdc/fire_port.tcl:14``
     - ``set_multicycle_path -hold 1 -start -from [get_clocks sys_clk] -to $fire_outputs``
     - multicycle, hold 1
     - 32
     - Move the hold launch with it, back to the edge that raises tx_clk.
   * - ``flow/sdc/async.tcl:11``
     - ``set_max_delay $async_bound -ignore_clock_latency -from $async_inputs``
     - max delay
     - 16
     - These pins have no clock at the board and each meets a two-flop synchronizer (rst_n also the reset bypass).
   * - ``flow/sdc/async.tcl:13``
     - ``set_false_path -hold -from $async_inputs``
     - false path, hold only
     - 16
     - Drop their hold check, which has no meaning for a pin without a clock.
   * - ``flow/sdc/async.tcl:22``
     - ``set_max_delay $async_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks sys_clk]``
     - max delay
     - 31
     - Bound the write pointer, the words and the overflow flag into sys_clk.
   * - ``flow/sdc/async.tcl:24``
     - ``set_max_delay $async_bound -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks rx_clk]``
     - max delay
     - 6
     - Bound the read pointer and the released reset into rx_clk.
   * - ``flow/sdc/async.tcl:26``
     - ``set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks sys_clk]``
     - false path, hold only
     - 31
     - Drop the hold check into sys_clk, which has no meaning between unrelated clocks.
   * - ``flow/sdc/async.tcl:28``
     - ``set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks rx_clk]``
     - false path, hold only
     - 6
     - Drop the hold check into rx_clk for the same reason.

.. list-table:: shift mode, 6,199 of 19,115 timed endpoints excepted
   :header-rows: 1
   :widths: 14 30 12 8 36

   * - constraint
     - command
     - kind
     - endpoints
     - reason
   * - ``flow/sdc/chinook_shift.sdc:11``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - case analysis
     - not counted
     - test_mode high puts sys_clk on the receiver through the test mux and passes rst_n straight to every domain, so the whole chip shifts on one clock.
   * - ``flow/sdc/chinook_shift.sdc:13``
     - ``set_case_analysis 1 [get_ports scan_en]``
     - case analysis
     - not counted
     - scan_en high selects the scan input of every flop and opens the clock gates.
   * - ``flow/sdc/scan_port.tcl:14``
     - ``set_max_delay $sys_clk_period -ignore_clock_latency -from [get_ports rx_valid]``
     - max delay
     - 2
     - rx_valid carries no chain and nothing samples it against sys_clk while shifting.
   * - ``flow/sdc/scan_port.tcl:16``
     - ``set_false_path -hold -from [get_ports rx_valid]``
     - false path, hold only
     - 2
     - Drop the hold check of rx_valid, which has no clock while shifting.
   * - ``flow/sdc/scan_port.tcl:19``
     - ``set_max_delay $sys_clk_period -ignore_clock_latency -to [get_ports {phase_strobe[*] tx_clk}]``
     - max delay
     - 9
     - phase_strobe and tx_clk carry no chain either and are not observed while shifting.
   * - ``flow/sdc/async.tcl:11``
     - ``set_max_delay $async_bound -ignore_clock_latency -from $async_inputs``
     - max delay
     - 3,093
     - These pins have no clock at the board and each meets a two-flop synchronizer (rst_n also the reset bypass).
   * - ``flow/sdc/async.tcl:13``
     - ``set_false_path -hold -from $async_inputs``
     - false path, hold only
     - 3,093
     - Drop their hold check, which has no meaning for a pin without a clock.

.. list-table:: mbist mode, 166 of 19,112 timed endpoints excepted
   :header-rows: 1
   :widths: 14 30 12 8 36

   * - constraint
     - command
     - kind
     - endpoints
     - reason
   * - ``flow/sdc/chinook_mbist.sdc:10``
     - ``set_case_analysis 0 [get_ports test_mode]``
     - case analysis
     - not counted
     - test_mode low selects rx_clk at the test mux and the synchronized resets.
   * - ``flow/sdc/chinook_mbist.sdc:12``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - case analysis
     - not counted
     - scan_en low holds every scan flop on its functional input.
   * - ``flow/sdc/chinook_mbist.sdc:14``
     - ``set_case_analysis 1 [get_ports mbist_en]``
     - case analysis
     - not counted
     - mbist_en stays high for the whole test and while the result is read.
   * - ``flow/sdc/fire_port.tcl:12``
     - ``set_multicycle_path -setup 2 -start -from [get_clocks sys_clk] -to $fire_outputs``
     - multicycle, setup 2
     - 32
     - fire_data and phase_strobe change only on the sys_clk edges on which tx_clk rises, or would rise while it is stopped, and are captured on the next rising edge of tx_clk, 17.02 ns later.
   * - ``flow/sdc/fire_port.tcl:14``
     - ``set_multicycle_path -hold 1 -start -from [get_clocks sys_clk] -to $fire_outputs``
     - multicycle, hold 1
     - 32
     - Move the hold launch with it, back to the edge that raises tx_clk.
   * - ``flow/sdc/async.tcl:11``
     - ``set_max_delay $async_bound -ignore_clock_latency -from $async_inputs``
     - max delay
     - 14
     - These pins have no clock at the board and each meets a two-flop synchronizer (rst_n also the reset bypass).
   * - ``flow/sdc/async.tcl:13``
     - ``set_false_path -hold -from $async_inputs``
     - false path, hold only
     - 14
     - Drop their hold check, which has no meaning for a pin without a clock.
   * - ``flow/sdc/async.tcl:22``
     - ``set_max_delay $async_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks sys_clk]``
     - max delay
     - 31
     - Bound the write pointer, the words and the overflow flag into sys_clk.
   * - ``flow/sdc/async.tcl:24``
     - ``set_max_delay $async_bound -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks rx_clk]``
     - max delay
     - 6
     - Bound the read pointer and the released reset into rx_clk.
   * - ``flow/sdc/async.tcl:26``
     - ``set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks sys_clk]``
     - false path, hold only
     - 31
     - Drop the hold check into sys_clk, which has no meaning between unrelated clocks.
   * - ``flow/sdc/async.tcl:28``
     - ``set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks rx_clk]``
     - false path, hold only
     - 6
     - Drop the hold check into rx_clk for the same reason.

.. list-table:: All modes
   :header-rows: 1

   * - mode
     - exceptions
     - timed endpoints
     - excepted endpoints
   * - func
     - 10
     - 19,114
     - 170
   * - shift
     - 7
     - 19,115
     - 6,199
   * - mbist
     - 11
     - 19,112
     - 166
   * - run
     - 18 distinct
     - 57,341
     - 6,535

.. exception table ends

The run's own exceptions check passed. Its items and its note read:

.. code-block:: text

   reasons   pass   0 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   paths     pass   0 of 18 exceptions match no path in any mode
   blanket   pass   none
   not proved here, and so in need of the project's proof or assertion: the multicycle paths,
   or false paths inside one clock, at flow/sdc/fire_port.tcl:12, flow/sdc/fire_port.tcl:14

Why each exception is intended
------------------------------

Case analysis (``chinook_func.sdc:10`` and ``:12``, ``chinook_mbist.sdc:10`` to ``:14``, ``chinook_shift.sdc:11`` and ``:13``)
   Each mode holds the test pins at the levels that the Chinook-NCS interface, section Modes, gives for it. ``test_mode`` and ``scan_en`` must be static in ``func`` and ``mbist`` (Chinook-NCS integration notes, section Port budgets). ``mbist_en`` stays high for the whole memory test (section Memory BIST), and ``test_mode`` and ``scan_en`` stay high while shifting (section Scan test). The scan test only shifts and has no capture cycle, so no mode needs ``test_mode`` high with ``scan_en`` low.

Fire port multicycle (``fire_port.tcl:12`` and ``:14``, ``func`` and ``mbist``)
   The 32 endpoints are the outputs ``fire_data[23:0]`` and ``phase_strobe[7:0]``. They launch on the ``sys_clk`` edge on which ``tx_clk`` rises and are captured on the next rising edge of ``tx_clk``, 17.02 ns later (Chinook-NCS specification, section Timing budgets). The setup multicycle of 2 moves the launch back to that edge. The hold multicycle of 1 moves the hold launch back with it, to the edge that raises ``tx_clk``.

Asynchronous pins (``async.tcl:11`` and ``:13``, every mode)
   ``rst_n``, ``fault_n``, ``enc_a``, ``enc_b`` and ``mbist_en`` have no clock at the board, and each meets a two-flop synchronizer (Chinook-NCS integration notes, section Port budgets). Each path from these pins is bounded to 8.51 ns and its hold check is dropped. In ``func`` the 16 endpoints are the four first synchronizer stages, the four reset pins of the ``sys_clk`` and ``rx_clk`` reset synchronizers, the reset bypass gate, and the pads' bond pins and antenna diodes, which the timer counts as endpoints. ``mbist`` has 14 because ``mbist_en`` is constant there. In ``shift`` ``test_mode`` passes ``rst_n`` straight to every register, so the bound reaches 3,084 endpoints of ``rst_n`` (3,082 of them reset pins) and the count rises to 3,093. The bound stays at 8.51 ns in ``shift``, well inside the 50 ns shift period, and this path is the worst setup path of that mode (2.71 ns of slack at the slow corner). Note that the removal check of those reset pins is dropped in ``shift`` as well, so the phase of the release of ``rst_n`` against ``sys_clk`` is left to the tester, as for any asynchronous reset.

Clock crossings (``async.tcl:22`` to ``:28``, ``func`` and ``mbist``)
   ``rx_clk`` and ``sys_clk`` are unrelated, and the chip crosses between them through the FIFO's synchronized Gray pointers (Chinook-NCS specification, section Crossings). Each direction is bounded to one ``sys_clk`` period (8.51 ns), less than the ``rx_clk`` period, so that the bits of a pointer reach the first synchronizer stage within one cycle of each other. The hold checks between the two clocks are dropped. Into ``sys_clk`` the 31 endpoints are the 17 flops of the packet parser that take the FIFO words (read two edges after they settle), the five write pointer synchronizers, the overflow synchronizer, and the scan inputs of 8 flops behind lockup latches on ``rx_clk``. Those scan inputs are idle in both modes because ``scan_en`` is 0. The top synchronizer takes ``wr_bin[4]`` rather than a Gray bit, because the top Gray bit equals the top binary bit and synthesis keeps one flop for both. Into ``rx_clk`` the 6 endpoints are the five read pointer synchronizers and the first stage of the receiver's reset synchronizer.

Shift-only bounds (``scan_port.tcl:14``, ``:16`` and ``:19``, ``shift``)
   ``rx_valid``, ``phase_strobe[7:0]`` and ``tx_clk`` carry no scan chain. The scan procedure leaves ``rx_valid`` unused and samples only ``fire_data[7:0]`` (Chinook-NCS integration notes, section Scan test, steps 5 and 6). Their paths are bounded to the 50 ns shift period so that they stay timed, and the hold check of ``rx_valid`` is dropped because it has no clock while shifting. The endpoints are ``rx_valid``'s input flop and bond pin (2) and the nine outputs (9).

Exceptions inside one clock
---------------------------

The fire port multicycles (``fire_port.tcl:12`` and ``:14``) are the only exceptions inside one clock. Their launch clock is ``sys_clk`` and their capture clock ``tx_clk_pin`` is generated from it, so the run cannot tell whether the wider window is true. The SDC comment names the assertion ``launch_aligned`` in ``fire_serializer`` (``fire_serializer.sv:364``) as the evidence. In every cycle of ``clk_free`` outside reset that does not end on a launch edge, it asserts that ``tx_clk`` will not rise at the end of the cycle and that the next values of ``fire_data`` and ``phase_strobe`` equal the present ones. The testbench model of the release run contains this assertion, which stops the simulation when it fails, and all 12 bench runs of that run printed ``BENCH PASS``. This is evidence from simulation alone. No formal proof exists, and none of the Chinook-NCS documents names one.

No false path lies inside one clock. ``async.tcl:13`` and ``scan_port.tcl:16`` start at pins without a clock, and ``async.tcl:26`` and ``:28`` join the two unrelated clocks.

Checks of the script
--------------------

The script was run on four spoiled inputs, and each run failed and wrote no table.

.. list-table::
   :header-rows: 1

   * - spoiled input
     - result
   * - ``mbist`` audit, 33 endpoints in place of 32 for ``fire_port.tcl:12``
     - ``the table's rows sum to 6,536 endpoints, the run reports 6,535``
   * - ``shift`` audit, the count of ``scan_port.tcl:14`` moved to line 15
     - ``set_max_delay at flow/sdc/scan_port.tcl:14 has no endpoint count in the audit`` and ``2 endpoints of set_max_delay at flow/sdc/scan_port.tcl:15 belong to no call of the SDC``
   * - a copy of the SDC with a line added at the top of ``async.tcl``
     - ``flow/sdc/async.tcl:11 holds 'set async_inputs [...]', not set_max_delay``, and likewise for the 13 other calls of that file in the three modes
   * - a copy of the SDC with a comment added at the end of ``chinook_func.sdc``
     - ``flow/sdc/chinook_func.sdc has changed since the run, so its lines may not be the run's``
