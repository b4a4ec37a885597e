Chinook-NCS integration notes
=============================

Chinook-NCS is a bare die of 2,600 x 2,600 um in IHP SG13G2 with a ring of 77 pads, 59 for signals and 18 for supplies. It takes image lines and configuration from the print bar's FPGA on a 16-bit link clocked by ``rx_clk``, runs on ``sys_clk`` at 117.5 MHz and drives one printhead module's drive chips on 24 data lanes, eight phase strobes and a forwarded ``tx_clk``. The packets, registers and frames are in Chinook-NCS interface, and the place, cell, net and function of every pad in every mode are in Chinook-NCS pad list.

Pads and supplies
-----------------

Every signal pad is a 3.3 V pad cell of the kit. Inputs are ``sg13g2_IOPadIn`` and outputs are ``sg13g2_IOPadOut30mA``, timed into a load of 8 pF. The bond pads are 70 um square, with their centres 105 um inside the die edge. The closest pitch is 88 um, on the north side.

The core and the pad ring have separate supplies. The pad cells join all four nets around the ring by abutment, so every supply pad feeds the whole ring. You must connect every supply pad.

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - nominal
     - sign-off corners
     - supplies
   * - ``VDD``
     - 5 (one west, one north, one east, two south)
     - 1.2 V
     - 1.08 V to 1.32 V
     - standard cells, SRAMs, core side of the pad cells
   * - ``VSS``
     - 5 (one west, one north, one east, two south)
     - 0 V
     -
     - core ground
   * - ``IOVDD``
     - 4 (two north, one east, one south)
     - 3.3 V
     - 3.0 V to 3.6 V
     - pad drivers and receivers
   * - ``IOVSS``
     - 4 (two north, one east, one south)
     - 0 V
     -
     - pad ground

The core is fed from a ring on TopMetal1 and TopMetal2 that joins the ``VDD`` and ``VSS`` pads on all four sides. Static drop on the core grid is given under Power.

.. list-table:: Signal pins
   :header-rows: 1

   * - pins
     - dir
     - side
     - timed against
   * - ``rx_clk``
     - in
     - west
     - clock
   * - ``rx_valid``, ``rx_data[15:0]``
     - in
     - west
     - ``rx_clk``
   * - ``fire_data[23:12]``, ``phase_strobe[7:4]``
     - out
     - north
     - ``tx_clk``
   * - ``fire_data[11:0]``, ``phase_strobe[3:0]``
     - out
     - east
     - ``tx_clk``
   * - ``tx_clk``
     - out
     - east
     - forwarded clock
   * - ``sys_clk``
     - in
     - south
     - clock
   * - ``rst_n``, ``fault_n``, ``enc_a``, ``enc_b``, ``mbist_en``
     - in
     - south
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - static outside test

Clocks
------

You supply ``sys_clk`` and ``rx_clk``. The two are unrelated, and the chip crosses between them through a FIFO with synchronized pointers, so you need no phase relation between them. ``rx_clk`` may stop between packets once it has run one edge after a packet's last word, the edge on which the receiver passes that word on. ``tx_clk`` is an output. It is ``sys_clk`` divided by 2, low between frames, and runs only while a frame is sent.

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - period
     - uncertainty, setup and hold
   * - ``sys_clk``
     - ``func``, ``mbist``
     - 8.51 ns (117.5 MHz)
     - 0.25 ns and 0.05 ns
   * - ``sys_clk``
     - ``shift``
     - 50 ns (20 MHz)
     - 0.25 ns and 0.05 ns
   * - ``rx_clk``
     - ``func``, ``mbist``
     - 10 ns (100 MHz)
     - 0.25 ns and 0.05 ns
   * - ``tx_clk``
     - ``func``, ``mbist``
     - 17.02 ns, output
     - 0.25 ns and 0.05 ns

The setup uncertainty is the margin for clock jitter, and cell and wire delays carry a further 5% for on-chip variation. ``rx_clk`` is not used in ``shift``, where a test mux puts ``sys_clk`` in its place.

Port budgets
~~~~~~~~~~~~

The budgets below are what the constraints assume at the pins, so they are what your board must meet. Every input is driven by a model of a ``sg13g2_buf_4`` and every output drives 8 pF.

.. list-table::
   :header-rows: 1

   * - pins
     - modes
     - clock at the pin
     - delay, max and min
   * - ``rx_data[15:0]``, ``rx_valid``
     - ``func``, ``mbist``
     - ``rx_clk``, input
     - 4.5 ns and 0 ns
   * - ``fire_data[23:0]``, ``phase_strobe[7:0]``
     - ``func``, ``mbist``
     - ``tx_clk``, output
     - 7.7 ns and 0 ns
   * - ``rx_data[15:0]``, ``scan_en``
     - ``shift``
     - ``sys_clk``, input
     - 10 ns and 0 ns
   * - ``fire_data[23:0]``
     - ``shift``
     - ``sys_clk``, output
     - 10 ns and 0 ns

The FPGA must drive ``rx_data`` and ``rx_valid`` so that they settle within 4.5 ns after the ``rx_clk`` edge that launches them and never change before it. The chip samples them on the next rising edge.

``fire_data`` and ``phase_strobe`` change on the ``sys_clk`` edges on which ``tx_clk`` rises (or would rise while it is stopped) and are to be captured on the next rising edge of ``tx_clk``, 17.02 ns later. The constraints allow your drive chips and board 7.7 ns of setup before that edge at the ``tx_clk`` pin and no hold time after it. The output pads take about 3.9 ns into 8 pF, and ``tx_clk`` leaves through the same kind of pad beside the data pads, so that both see the same delay.

``rst_n``, ``fault_n``, ``enc_a``, ``enc_b`` and ``mbist_en`` are asynchronous. Each meets a two-flop synchronizer and needs no timing relation to any clock. ``test_mode`` and ``scan_en`` must be static in ``func`` and ``mbist``.

Clocks inside the chip
~~~~~~~~~~~~~~~~~~~~~~

``sys_clk`` reaches the logic through root clock gates that close between sheets and open for a sheet, a line, a map packet or a frame. Every gate is open in ``mbist``, and in test mode ``scan_en`` holds them open for the shift. None of this needs any action from you. Note that the core current steps when a sheet starts and ends (see Power).

Reset
-----

``rst_n`` is the only reset pin. It clears every register asynchronously and drives ``tx_clk``, ``fire_data`` and ``phase_strobe`` low at once. The ``sys_clk`` domain is released by a two-flop synchronizer, and the receiver's ``rx_clk`` domain is released after it, so the receiver never starts ahead of the logic behind the FIFO.

.. list-table::
   :header-rows: 1

   * - step
     - you do
     - minimum
   * - 1
     - bring up ``VDD`` and ``IOVDD``, start ``sys_clk`` and ``rx_clk``, hold ``rst_n``, ``test_mode``, ``scan_en`` and ``mbist_en`` low
     -
   * - 2
     - keep ``rst_n`` low with both clocks running
     - 50 ns
   * - 3
     - raise ``rst_n``, and the ``sys_clk`` domain leaves reset
     - 2 ``sys_clk`` edges
   * - 4
     - wait for the ``rx_clk`` domain, which follows the ``sys_clk`` domain
     - 2 ``rx_clk`` edges more
   * - 5
     - send the first packet word
     - on the fourth ``rx_clk`` edge after ``rst_n`` rises

.. list-table:: Minimum length of each reset
   :header-rows: 1

   * - reset
     - source
     - minimum
   * - ``sys_clk`` domain
     - ``rst_n`` through its synchronizer
     - 50 ns low at the pin, both clocks running
   * - ``rx_clk`` domain
     - the released ``sys_clk`` reset through a second synchronizer
     - covered by the same 50 ns, since two ``rx_clk`` edges take 20 ns
   * - every register in test mode
     - ``rst_n`` directly, the synchronizers bypassed
     - 50 ns low at the pin

A reset keeps the SRAM contents but marks the nozzle map as not loaded (``MAP_ERROR``), so you must reload the whole map before the first sheet. If ``rx_clk`` is stopped, the receiver stays in reset alone and starts two ``rx_clk`` edges after the clock returns, so the first packet word may be sent on the second edge and is sampled on the third. The rest of the chip runs normally meanwhile.

Scan test
---------

The chip has eight scan chains clocked by ``sys_clk``. Chain ``i`` starts at ``rx_data[i]`` and ends on the output register of ``fire_data[i]``, for ``i`` from 0 to 7, so ``fire_data[i]`` shows the last flop of chain ``i`` directly. In test mode ``sys_clk`` also clocks the receiver, and ``rst_n`` reaches every register without its synchronizer.

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - you do
   * - 1
     - ``test_mode`` = 1, ``mbist_en`` = 0, ``scan_en`` = 1
     - select test mode and shift
   * - 2
     - ``sys_clk``
     - run at 20 MHz or slower (50 ns period)
   * - 3
     - ``rst_n``
     - pulse low for 50 ns to clear every register, then keep it high for the whole test
   * - 4
     - ``rx_data[7:0]``
     - drive the next bit of chain ``i`` on ``rx_data[i]`` within 10 ns after each rising edge of ``sys_clk``
   * - 5
     - ``fire_data[7:0]``
     - sample chain ``i`` on ``fire_data[i]`` in the last 10 ns before each rising edge
   * - 6
     - ``rx_clk``, ``rx_valid``, ``rx_data[15:8]``, other inputs
     - unused, hold them at any static level

The expected result is that every bit you apply to ``rx_data[i]`` appears on ``fire_data[i]`` unchanged, not inverted, after exactly as many rising edges as chain ``i`` has flops, counting the edge that takes it in. Shift a flush of zeros, a flush of ones and a random sequence at least twice the longest chain. Any wrong or unknown bit fails the chain. Lockup latches in the chains add no cycles.

.. list-table:: Chain lengths in the release database (variant ecofix)
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 932
     - 932
     - 932
     - 932
     - 932
     - 931
     - 931
     - 931

The lengths change whenever the chains are rebuilt. Take them from the scan chain table that the flow writes with the final database.

Memory BIST
-----------

The memory BIST runs a March C- test of all seven SRAMs in parallel at speed and shows the result on ``fire_data[8:0]``.

.. list-table::
   :header-rows: 1

   * - step
     - you do
   * - 1
     - run ``sys_clk`` and ``rx_clk`` as in ``func``, keep ``test_mode``, ``scan_en`` and ``rx_valid`` low (no packets)
   * - 2
     - reset the chip as under Reset
   * - 3
     - raise ``mbist_en`` and keep it high
   * - 4
     - check that ``fire_data[0]`` goes low within 20 ``sys_clk`` cycles (it reads ``MAP_ERROR`` until the test starts)
   * - 5
     - wait 6,000 ``sys_clk`` cycles (51 us), then read ``fire_data[8:0]``
   * - 6
     - lower ``mbist_en``, reset the chip and reload the nozzle map

.. list-table:: Result on ``fire_data`` while ``mbist_en`` is high
   :header-rows: 1

   * - bits
     - meaning
   * - [0]
     - done
   * - [1]
     - fail, in any SRAM
   * - [8:2]
     - fail of one SRAM each: bit 2 ``u_align_ram0``, bit 3 ``u_align_ram1``, bits 4 to 7 ``u_map_ram0`` to ``u_map_ram3``, bit 8 ``u_resid_ram``
   * - [23:9]
     - 0

A good chip shows ``fire_data[8:0]`` = 0x001 and holds it while ``mbist_en`` stays high. In the testbench of the last sign-off run the test was done after 5,130 cycles. ``tx_clk`` and ``phase_strobe`` stay low throughout. The test overwrites every SRAM.

Print timing
------------

A line is fired two ticks after its own tick, since the phase cap needs the line's phase totals before the first drop of its frame leaves (Chinook-NCS specification, Phase cap). Row ``r`` of line ``L`` therefore lands on the paper at tick ``L + offset_r + 2``. The FPGA must allow for the two ticks when it places a sheet, and the encoder must give two more ticks after a sheet's last tick before the last frame has fired. The four row offsets may add up to at most 4.

Power
-----

The figures below are from the last sign-off run and are replaced with each new run. Print power is that of the workload, two sheets of full-density lines with a worst-case nozzle map. Idle power is that of the 40 us gap after it, with ``sys_clk`` and ``rx_clk`` running and no packets. Both are computed at the typical corner (1.2 V core, 3.3 V pads, 25 C) with the switching activity of the workload run and the typical RC extraction.

.. list-table:: Run
   :header-rows: 1

   * - run
     - database
     - verdict
   * - ``make signoff`` with ``--record`` at commit 47319ca
     - release 1.1, variant ``ecofix``
     - SIGNOFF PASS

.. list-table:: Power from the last sign-off run
   :header-rows: 1

   * - part
     - print
     - idle
   * - standard cells
     - 58.39 mW
     - 5.28 mW
   * - SRAMs
     - 7.30 mW
     - 0.06 mW with the pads
   * - pads
     - 15.92 mW
     -
   * - total
     - 81.62 mW
     - 5.33 mW

Of the print power, 19.27 mW is in the clock network. Idle standard-cell power is 9.0% of print. Static drop on the core grid at the print power is 0.60%, against a limit of 1.6%.

Hand-off views
--------------

``make views`` writes the views from the final database. Timing views cover three corners: slow (1.08 V core, 3.0 V pads, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C).

.. list-table::
   :header-rows: 1

   * - view
     - content
     - corners or modes
   * - GDS
     - the whole layout with the seal ring and fill
     -
   * - LVS netlist
     - every cell, with the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
     -
   * - LEF abstract
     - outline, pins on the bond pads and obstructions
     -
   * - Liberty
     - timing model of the chip at its pins
     - slow, typical, fast, each in ``func``
   * - Verilog
     - netlist without fill and decap cells
     -
   * - SPEF
     - parasitics of the sign-off extraction, one file per RC corner
     - slow, typical, fast
   * - SDC
     - constraints, one file per mode
     - ``func``, ``shift``, ``mbist``

Known limitations
-----------------

These open items of the release matter for integration (the README gives the release run and its verdict):

- The ``sys_clk`` registers' clock arrivals spread by about 0.77 ns at the slow corner, against the specification's 0.5 ns. Setup and hold are met in every mode and corner with it, also with the metal fill in the extraction.
- Only the chain shift has been run in test mode. No capture patterns exist, and capture (``test_mode`` high, ``scan_en`` low) has no timing constraints.
- No order of ``VDD`` and ``IOVDD`` at power-up is specified.
