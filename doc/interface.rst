Chinook-NCS interface
=====================

Chinook-NCS sits between the print bar's FPGA and the drive chips of one printhead module. The FPGA sends image lines and configuration as packets on a 16-bit source-synchronous link. The chip compensates each line and sends it to the drive chips as one frame on 24 data lanes, followed by 16 phase strobes. This document gives everything that you can see at the pins. Internal structure is in the specification (Chinook-NCS specification).

Pins
----

All signal pins are 3.3 V pads. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut30mA`` and drive 8 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - dir
     - function
   * - ``rx_clk``
     - west
     - in
     - link clock, 100 MHz, forwarded by the FPGA with the data
   * - ``rx_valid``
     - west
     - in
     - ``rx_data`` holds a packet word
   * - ``rx_data[15:0]``
     - west
     - in
     - packet word; ``rx_data[7:0]`` are also the scan inputs
   * - ``fire_data[23:12]``
     - north
     - out
     - frame beats, upper half
   * - ``phase_strobe[7:4]``
     - north
     - out
     - phase strobes
   * - ``fire_data[11:0]``
     - east
     - out
     - frame beats, lower half; ``fire_data[7:0]`` are also the scan outputs
   * - ``phase_strobe[3:0]``
     - east
     - out
     - phase strobes
   * - ``tx_clk``
     - east
     - out
     - frame clock, ``sys_clk`` divided by 2, runs only during a frame
   * - ``sys_clk``
     - south
     - in
     - system clock, 117.5 MHz
   * - ``rst_n``
     - south
     - in
     - reset, active low, asynchronous
   * - ``fault_n``
     - south
     - in
     - drive-chip fault, active low, asynchronous
   * - ``enc_a``, ``enc_b``
     - south
     - in
     - quadrature encoder of the paper path, asynchronous
   * - ``test_mode``
     - south
     - in
     - scan test mode
   * - ``scan_en``
     - south
     - in
     - scan shift enable
   * - ``mbist_en``
     - south
     - in
     - start memory BIST

The die also has five VDD, five VSS, four IOVDD and four IOVSS pads (77 in all). Their places are in the specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``mbist_en``
     - clocks
     - function
   * - ``func``
     - 0
     - 0
     - ``sys_clk`` 117.5 MHz, ``rx_clk`` 100 MHz
     - printing
   * - ``mbist``
     - 0
     - 1
     - as in ``func``
     - all SRAMs tested in parallel, result on ``fire_data``
   * - ``shift``
     - 1
     - 0
     - ``sys_clk`` 20 MHz, ``rx_clk`` unused
     - eight scan chains, ``scan_en`` = 1

Keep ``test_mode`` and ``mbist_en`` static in ``func``. ``scan_en`` has no effect while ``test_mode`` is 0.

Reset
-----

``rst_n`` asserts every register asynchronously. Its release is synchronized by two flops in the ``sys_clk`` domain, and the ``rx_clk`` domain is released two ``rx_clk`` edges after the ``sys_clk`` domain. Hold ``rst_n`` low for at least 50 ns with both clocks running. The receiver accepts no word until both domains are out of reset. The first packet word may be sent on the fourth ``rx_clk`` edge after ``rst_n`` rises.

If ``rx_clk`` is stopped, the receiver stays in reset alone after ``rst_n`` rises. The rest of the chip runs, sees no packets, and the receiver starts two ``rx_clk`` edges after the clock returns. The first packet word may then be sent on the second edge after the clock returns, to be sampled on the third.

A reset clears every register, stops any frame and strobe train at once (``tx_clk``, ``fire_data`` and ``phase_strobe`` are low while ``rst_n`` is low), sets the configuration to its reset values and marks the nozzle map as not loaded. SRAM contents are not cleared.

Packets
-------

A packet is a run of words with ``rx_valid`` high on consecutive ``rx_clk`` edges. ``rx_data`` and ``rx_valid`` are sampled on the rising edge of ``rx_clk``. The first word after a cycle with ``rx_valid`` low starts a packet. Leave ``rx_valid`` low for at least one cycle between packets. ``rx_clk`` may stop between packets. The receiver passes a packet's last word on at the next ``rx_clk`` edge, so the packet is taken once the clock has run one edge after that word.

A packet whose header has passed is counted to its length, whether it is accepted, refused or too early. A packet that is cut short by a gap is discarded as a framing error, which is flagged when the next packet starts, since the receiver passes on words and not gaps. Words beyond a packet's length are discarded with the same error.

Every packet starts with a three-word header. The header CRC is checked before any of the packet's effects.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - H0
     - [15:12]
     - type: 1 line, 2 register write, 3 map write; any other value is a header error
   * - H0
     - [11:0]
     - type field A; a bit that must be 0 and is set is a header error, and the packet is discarded
   * - H1
     - [15:0]
     - type field B
   * - H2
     - [15:0]
     - header CRC over H0 and H1

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, taken over the 16-bit words most significant bit first. The header CRC covers H0 and H1, and a payload CRC starts again from 0xFFFF and covers the payload words alone. The CRC of the two words 0x1000, 0x0000 is 0x9F67.

Register write
~~~~~~~~~~~~~~

Three words. Field A bits [7:0] hold the register address, bits [11:8] must be 0. Field B holds the data. The write takes effect when the header CRC passes. While a sheet is printing, every register write except to ``STATUS_CLEAR`` is refused, sets ``REFUSED`` and changes nothing.

Map write
~~~~~~~~~

Field A bits [10:0] hold the first map word index ``start`` (bit 11 must be 0) and field B bits [11:0] the word count ``count`` (bits [15:12] are ignored). The packet holds ``4 * count`` payload words and one payload CRC word over the payload. ``count`` must lie in 1 to 2048 and ``start + count`` must not exceed 2048, otherwise the header is in error and the packet is discarded.

Map word ``k`` holds the entries of nozzles ``4k`` to ``4k+3``. Its four payload words are sent least significant first, and nozzle ``4k+j`` is bits ``[16j+15:16j]`` of the 64-bit word, so the payload word ``j`` of map word ``k`` is the entry of nozzle ``4k+j``.

Map entries are written to the map as they arrive, before the payload CRC is known. A failed payload CRC therefore leaves the map damaged: it sets ``MAP_CRC_ERROR`` and ``MAP_ERROR``. An accepted map packet that is cut short sets ``MAP_ERROR`` and ``HDR_ERROR``, not ``MAP_CRC_ERROR``. While ``MAP_ERROR`` is set, line packets are refused and no sheet starts. ``MAP_ERROR`` is set at reset and is cleared only by a complete reload: a sequence of map packets whose first starts at word 0, each of which starts where the previous one ended, all with good CRCs, that ends at word 2048. Only an accepted map packet can break the sequence, by starting neither at word 0 nor where the previous one ended, by a failed payload CRC or by being cut short. A new reload must then start at word 0 again. Other packets between the map packets, header errors included, leave the sequence open.

While a sheet is printing, map packets are refused, set ``REFUSED`` and their payload is discarded.

Line
~~~~

Field A bit [11] is ``LAST``, set on the sheet's last line. Bits [10:0] must be 0. Field B is the line number ``L``. The payload is 1,024 words, followed by one payload CRC word.

The payload holds the four rows in order, 256 words each. Row ``r`` carries colour ``r``, nozzles ``2048r`` to ``2048r+2047``. Payload word ``j`` of a row carries the row's nozzles ``8j`` to ``8j+7``, nozzle ``8j+m`` in bits ``[2m+1:2m]``, as a drop size from 0 (no drop) to 3 (largest drop).

A sheet starts with a line packet for line 0, accepted while no sheet is printing and ``MAP_ERROR`` is clear. At that header the chip copies the configuration registers into the shadow registers that print the sheet (see Registers) and starts refusing configuration and map writes. Lines of a sheet must be numbered 0, 1, 2, and so on.

.. list-table:: Line packet outcomes
   :header-rows: 1

   * - case
     - outcome
   * - ``MAP_ERROR`` set
     - refused (``REFUSED``), payload discarded
   * - no sheet printing, ``L`` = 0
     - accepted, starts a sheet
   * - no sheet printing, ``L`` > 0
     - refused (``LINE_ORDER``), discarded
   * - sheet printing, ``L`` below the next expected number, or the sheet's ``LAST`` line already received
     - refused (``LINE_ORDER``), discarded
   * - sheet printing, ``L`` at or above the next expected number, and tick ``L - 2`` not yet processed
     - too early: discarded (``LINE_ORDER``), line ``L`` prints blank, next expected number is ``L + 1``; with ``LAST`` set, line ``L`` is still the sheet's ``LAST`` line
   * - sheet printing, ``L`` at or above the next expected number, otherwise
     - accepted; lines skipped on the way print blank; next expected number is ``L + 1``
   * - payload CRC fails on an accepted line
     - the line keeps its place and prints blank in every row (``LINE_CRC_ERROR``)
   * - an accepted line cut short after its header
     - the line keeps its place and prints blank in every row (``HDR_ERROR``)

Tick ``L - 2`` counts as processed at most 8,192 / ``LANES`` + 80 + ``START_DELAY`` ``sys_clk`` cycles after that tick, where ``LANES`` (6) is the number of nozzles that the chip compensates per ``sys_clk`` cycle and ``START_DELAY`` is 0 at 6 lanes. A header that arrives before then may or may not be too early.

Line timing
~~~~~~~~~~~

The first line tick (tick 0) of a sheet is the first tick after line 0's packet has been received in full. A tick whose encoder edge comes within 40 ``sys_clk`` cycles after line 0's CRC word is sampled at the pins may or may not be tick 0. At tick ``t``, row ``r`` prints line ``t - offset_r``. A row prints blank (all drops 0) at a tick where that line number is below 0, above the ``LAST`` line, or was not received with a good CRC. The density that the row's previous line left for it is dropped, so a blank row never fires. Send line ``L`` after tick ``L - 1`` and complete it before tick ``L``. Line 1 may follow line 0 at once.

The sheet's last tick is tick ``last + max(offset)``, where ``last`` is the number of the line marked ``LAST``. A sheet of ``N`` lines therefore takes ``N + max(offset)`` ticks. A ``LAST`` line that arrives after that tick makes the next tick the sheet's last tick, with ``LAST`` set in its frame. The sheet ends, and configuration and map writes are accepted again, once the last tick's line has been processed, at most 8,192 / ``LANES`` + 80 + ``START_DELAY`` ``sys_clk`` cycles after that tick (1,445 at ``LANES`` = 6). A tick outside a sheet compensates no line. It sends the sheet's last frame if that frame is still waiting, and fires a frame that has been sent, so every frame of a sheet has been fired at the second tick after the sheet's last tick. The next sheet's tick 0 may be one of these ticks.

Registers
---------

All registers are 16 bits. Addresses not listed ignore writes, and while a sheet prints such a write is refused too (``REFUSED``). Bits not listed are dropped on a write. The values used for printing are the shadow copies taken at the start of each sheet, and the shadows reset to the same values as the registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ``MODE``
     - [1:0]
     - 2
     - 0 bypass, 1 mask missing nozzles only, 2 and 3 full compensation
   * - 0x01
     - ``GAIN``
     - [7:0]
     - 128
     - density scale in 1/128 applied to every drop
   * - 0x02
     - ``OFFSETS``
     - [15:0]
     - 0
     - line offset of row ``r`` in bits ``[4r+3:4r]``; the sum of the four must not exceed 4
   * - 0x03
     - ``LINE_DIV``
     - [15:0]
     - 1
     - encoder counts per line tick; 0 acts as 1
   * - 0x04 to 0x07
     - ``STAGGER0`` to ``STAGGER3``
     - [15:0]
     - identity
     - phase of nozzle positions: register ``4 + q`` holds ``stagger[4q+i]`` in bits ``[4i+3:4i]``
   * - 0x10 to 0x1F
     - ``LIMIT0`` to ``LIMIT15``
     - [9:0]
     - 512
     - largest number of firing nozzles in phase ``p`` in one line; values over 512 act as 512
   * - 0x20
     - ``STATUS_CLEAR``
     - [15:0]
     - n/a
     - each 1 clears that status bit (``MAP_ERROR`` and ``SHEET_ACTIVE`` excepted)

The identity stagger table is ``stagger[i] = i``. A stagger table is legal when it is a permutation of 0 to 15. Every entry then differs from its neighbours, ``stagger[15]`` and ``stagger[0]`` included, so that no two adjacent nozzles share a phase. At a sheet's start an illegal table is not copied: the shadow keeps the last legal table and ``STAGGER_ERROR`` is set. Likewise offsets whose sum exceeds 4 are not copied and set ``OFFSET_ERROR``. ``LINE_DIV`` acts at once and is refused while a sheet prints, like the others.

Nozzle map entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [15:14]
     - ``kind``
     - 0 good, 1 weak, 2 and 3 missing
   * - [13:8]
     - ``weak_gain``
     - a weak nozzle keeps ``weak_gain / 64`` of its density
   * - [7:4]
     - ``left_weight``
     - share of removed density pushed to the left neighbour, in 1/16
   * - [3:0]
     - ``right_weight``
     - share pushed to the right neighbour, in 1/16; the sum of both is limited to 16

The arithmetic that these fields drive is given exactly in the specification, section Compensation.

Status
------

``STATUS`` is a set of sticky flags. Each is set by the event named and cleared by a write of 1 to ``STATUS_CLEAR``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``MAP_ERROR``
     - reset, or an accepted map packet that failed its payload CRC or was cut short; cleared only by a complete reload
   * - 1
     - ``HDR_ERROR``
     - header CRC failure, unknown type, a must-be-0 bit set, bad map range, framing error
   * - 2
     - ``LINE_CRC_ERROR``
     - an accepted line's payload CRC failed (the CRC of a refused or discarded line is not checked)
   * - 3
     - ``MAP_CRC_ERROR``
     - a map packet's payload CRC failed
   * - 4
     - ``REFUSED``
     - a register, map or line packet refused by the rules above
   * - 5
     - ``LINE_ORDER``
     - a line out of order or too early
   * - 6
     - ``STAGGER_ERROR``
     - an illegal stagger table at a sheet's start
   * - 7
     - ``OFFSET_ERROR``
     - offsets over the limit at a sheet's start
   * - 8
     - ``OVERRUN``
     - a line tick while the previous line is still being processed or sent; the tick is ignored
   * - 9
     - ``ENC_ERROR``
     - both encoder inputs changed between two samples
   * - 10
     - ``RX_OVERFLOW``
     - the receive FIFO was full when a word arrived; the word is lost
   * - 11
     - ``FAULT``
     - ``fault_n`` fell, or was low as a reset ended. Holding it low does not set the bit again after a clear.
   * - 12
     - ``SHEET_ACTIVE``
     - live, not sticky: a sheet is printing

Between frames ``fire_data`` shows ``{line_cycles[10:0], STATUS[12:0]}``, where ``line_cycles`` is the processing time of the last line in ``sys_clk`` cycles, from its first lane window to its last result entering the fire buffer (0 after reset). It changes only between frames, on the edges on which ``tx_clk`` would rise, so it follows ``STATUS`` by one or two ``sys_clk`` cycles.

Encoder and line ticks
----------------------

``enc_a`` and ``enc_b`` are sampled by two-flop synchronizers. The sequence 00, 10, 11, 01 (``enc_a`` first) is forward motion, the reverse order backward. Each forward step adds one to a position count and each backward step subtracts one. When a forward step brings the count to ``LINE_DIV`` or above, a line tick is made and the count returns to 0. The count is cleared only by a tick and by reset, not when a sheet starts. A backward step below 0 keeps counting down, so the paper must come forward again before the next tick. A change of both inputs at once sets ``ENC_ERROR`` and moves nothing, and the new state is the reference for the next step. The first sample after a reset is the reference and moves nothing, whatever the state of the pins. The tick follows the encoder edge by 3 to 4 ``sys_clk`` cycles.

Ticks must be at least 1,468 ``sys_clk`` cycles apart (80 kHz). A tick that comes while a line is still being processed or a frame is still being sent is ignored and sets ``OVERRUN``. An ignored tick starts no line and sends or fires no frame.

Output frame
------------

Each tick of a sheet gives one frame of 686 beats on ``fire_data[23:0]``: three header beats and 683 data beats. The frame is sent at the next tick that the chip accepts, after the tick's line has been compensated and its phase totals are known. ``tx_clk`` is low between frames and runs at ``sys_clk / 2`` during a frame. Each beat is launched on the ``sys_clk`` edge on which ``tx_clk`` rises, and is to be captured on the next rising edge of ``tx_clk``. A frame therefore has 687 rising edges of ``tx_clk``: the first launches beat 0 and the last captures beat 685. Every change of ``fire_data`` and ``phase_strobe``, between frames and in ``mbist`` too, is made on a ``sys_clk`` edge on which ``tx_clk`` rises or, while it is stopped, would rise. These are every second ``sys_clk`` edge, so the outputs can be timed over the whole ``tx_clk`` period. The frame starts within 60 ``sys_clk`` cycles of the tick that sends it, and ends within 1,440 cycles of that tick.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [23:16]
     - tick number within the sheet, modulo 256
   * - 0
     - [15:12]
     - frame status: [15] ``FAULT`` (``fault_n`` was low at some time since the previous frame's first beat), [14] ``BLANK``, [13] ``LAST``, [12] ``FIRST``
   * - 0
     - [11:0]
     - ``stagger[0]``, ``stagger[1]``, ``stagger[2]`` from bit 11 down
   * - 1
     - [23:0]
     - ``stagger[3]`` to ``stagger[8]`` from bit 23 down
   * - 2
     - [23:0]
     - ``stagger[9]`` to ``stagger[14]`` from bit 23 down
   * - 3 + k
     - [2m+1:2m]
     - drop of nozzle ``12k + m``, for ``k`` = 0 to 682 and ``m`` = 0 to 11; bits beyond nozzle 8191 are 0

``stagger[15]`` is not sent: it is the one value that the other 15 entries leave out, since the table is a permutation. ``FIRST`` marks tick 0 and ``LAST`` the sheet's last tick. ``BLANK`` is set when some row of this tick printed blank because its line was missing, too early or failed its CRC. Rows that print blank only because their line lies before line 0 or after the ``LAST`` line do not set it. The table is the shadow table of the frame's sheet, also when the frame is sent at the next sheet's tick 0.

Phase strobes
~~~~~~~~~~~~~

Each frame is fired by 16 phase pulses, one for each phase, at the first tick after the frame's last beat. This is normally the tick after the one that sent it, two ticks after the frame's own tick, and for a sheet's last frame the second tick after the sheet. Phase ``p`` pulses on ``phase_strobe[p mod 8]``, for 64 ``sys_clk`` cycles, starting ``88 p`` cycles after the tick's first strobe cycle, in the order 0 to 15. Nozzle ``n`` fires in phase ``stagger[n mod 16]``. Each phase fires the smaller of its drops and its ``LIMIT`` (clamped to 512). A phase with more drops loses only the excess, and the removed drops are spread evenly along the whole line by the rule of the specification (Phase cap), so every colour that holds the phase's drops gives up its share. Their density is carried to the same nozzle in the next line. The strobes change only on the edges on which ``tx_clk`` rises or would rise, so a train's first strobe cycle comes 2 or 3 ``sys_clk`` cycles after its tick, with the same width and pitch.

When ``fault_n`` goes low every strobe goes low within 5 ``sys_clk`` cycles of the pin (42.6 ns), pad delays included, and the rest of that pulse train is dropped. Strobes stay low until the first tick after ``fault_n`` has returned high. A frame whose tick comes while ``fault_n`` is low is dropped, not fired at a later tick. A tick fires its frame when ``fault_n`` rose before the tick's encoder edge, and may or may not fire it when ``fault_n`` rises within 4 ``sys_clk`` cycles after that edge. Frames are still sent while ``fault_n`` is low.

Memory BIST
-----------

Raise ``mbist_en`` after reset, with ``test_mode`` low and no packets. The chip runs a March C- test of all seven SRAMs in parallel at speed. ``fire_data`` then shows the result and holds it while ``mbist_en`` stays high.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [0]
     - done
   * - [1]
     - fail, in any SRAM
   * - [8:2]
     - fail of one SRAM each: bit 2 ``u_align_ram0``, bit 3 ``u_align_ram1``, bits 4 to 7 ``u_map_ram0`` to ``u_map_ram3``, bit 8 ``u_resid_ram``
   * - [23:9]
     - 0

The test takes under 6,000 ``sys_clk`` cycles. SRAM contents are lost. Lower ``mbist_en`` and reset the chip before printing.

Scan
----

In ``shift`` mode the eight chains run from ``rx_data[i]`` to ``fire_data[i]``, ``i`` from 0 to 7, clocked by ``sys_clk``. The ``rx_clk`` domain is clocked by ``sys_clk`` in test mode, and every domain's reset comes straight from ``rst_n``, so keep ``rst_n`` high while shifting.
