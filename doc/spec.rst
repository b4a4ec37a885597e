Chinook-NCS specification
=========================

Chinook-NCS is the nozzle-compensation and drop-scheduling controller of one module of a page-wide inkjet print bar. A module has 8,192 nozzles in four colours, each firing a two-bit drop size, so one image line is 16,384 bits. The chip receives lines and configuration from the bar's FPGA, hides missing and weak nozzles by moving their density to neighbours and to the next line, limits how many nozzles fire in each of 16 phases, and sends the line to the drive chips. It is one flat design in IHP SG13G2 at 117.5 MHz with a pad ring, seven 512x64 SRAMs and about 41,000 logic cells (synthesis at ``LANES`` = 6, without buffers). The first plan assumed about 32,000, but the fewest lanes that meet the throughput goal gave 38,714 cells in the trial synthesis, and the released RTL gives 40,875 (sign-off's ``logic_cells``, release 1.0). The pins, packets, registers and output frames are in Chinook-NCS interface. This document is the plan that the RTL, the reference model and the layout follow.

Data flow
---------

.. code-block:: text

   rx pads -> rx_frontend (rx_clk) -> async_fifo -> packet_parser (sys_clk)
   packet_parser -> config_regs, map banks (map writes), align_ctrl (line data)
   align_ctrl -> line_engine [map_reader, comp_lane x LANES, resolver, phase_cap, resid_ctrl]
   line_engine -> align_ctrl (fire buffer region) -> fire_serializer (cap) -> fire pads
   encoder -> line tick -> align_ctrl (starts a line and a frame), fire_serializer (phase strobes)

A line moves through the chip in four steps. The parser writes it into the row-alignment buffer as it arrives. At a line tick the lanes read the four rows, each from the line that its offset selects, compensate ``LANES`` nozzles a cycle, and write the resolved drops into the fire buffer, a region of the same SRAMs, counting each phase's drops as they go. At the next tick the serializer reads the line back, applies the phase cap with the line's totals, and sends the frame, and the tick after that fires it. A line is therefore fired two ticks after its own tick.

.. list-table:: Throughput
   :header-rows: 1

   * - stage
     - per line
     - rate
     - time
   * - input
     - 1,024 words and 5 words of header and CRC
     - 16 bits at 100 MHz
     - 10.3 us
   * - lanes
     - 8,192 nozzles
     - ``LANES`` a cycle at 117.5 MHz
     - 8,192 / ``LANES`` + 80 cycles at most (1,104 at 8 lanes)
   * - output
     - 686 beats
     - 24 bits at 58.75 MHz
     - 11.7 us (1,372 cycles)
   * - line period
     - 
     - 80 kHz
     - 12.5 us (1,468 cycles)

``LANES`` is 6. The trial synthesis counted 38,714, 45,460 and 38,772 cells without buffers at 6, 7 and 8 lanes (50,649, 94,237 and 50,314 with them), and 6 lanes come nearest the first plan's 32,000 by the count that sign-off uses, which leaves buffers out. No lane count reaches that figure, so the planned size is the measured one. At 6 lanes a line takes 1,381 cycles in the lanes, within both the 8,192 / 6 + 80 = 1,445 of the throughput goal and the 1,468 of the line period.

The fire buffer holds one resolved line of 256 words. During a tick the serializer reads the previous line out of it while the lanes write the new line into the same words, so each word must be read before it is written again. The serializer starts at the tick and reads 6 nozzles a cycle. At 6 lanes the lanes write 6 nozzles a cycle too and trail it by their pipeline latency. With more lanes they would catch up within the line, so they start a line ``START_DELAY`` cycles after its tick (``chinook_pkg``: 8,192 / 6 - 8,192 / ``LANES`` above 6 lanes, 341 at 8, and 0 at 6), so their last word still trails the serializer's last read by their pipeline latency. A line then ends about 1,400 cycles after its tick at 6, 7 and 8 lanes, within the line period. A simulation assertion in ``align_ctrl`` stops any run in which a word is written before it was read.

Compensation
------------

This section defines the result exactly. The reference model (``model/chinook_model.py``) and the RTL compute the same integers. Density is counted in quarter drops, so the largest drop (3) is 12 units.

Each row (one colour, 2,048 nozzles) is compensated on its own: no density crosses a row's ends. For nozzle ``n`` with drop ``d`` (0 to 3), residual ``r`` (0 to 15) and map entry fields ``kind``, ``weak_gain``, ``left_weight`` (``wl``) and ``right_weight`` (``wr``), the shadow ``MODE`` and ``GAIN`` give:

.. list-table:: Mode controls
   :header-rows: 1

   * - ``MODE``
     - residual read
     - missing masked
     - weak scaled and density pushed
   * - 0
     - no (``r`` = 0)
     - no
     - no
   * - 1
     - no (``r`` = 0)
     - yes
     - no
   * - 2, 3
     - yes
     - yes
     - yes

Step 1, per nozzle (``comp_lane``). ``>>`` is a right shift (floor division). ``r`` is 0 at a sheet's tick 0 and in a blank row (section Sheets and the alignment buffer).

.. code-block:: text

   s       = (4 * d * GAIN) >> 7                         0 .. 23
   D       = s + r                                       0 .. 38
   missing = kind >= 2 and MODE >= 1
   weak    = kind == 1 and MODE >= 2
   keep    = 0 if missing, else (D * weak_gain) >> 6 if weak, else D
   rem     = D - keep
   if MODE >= 2:
       wr_eff = min(wr, 16 - wl)
       pl     = (rem * wl) >> 4                          pushed left
       pr     = (rem * wr_eff) >> 4                      pushed right
       back   = rem - pl - pr                            kept for the next line
   else:
       pl = pr = back = 0                                removed density is dropped
   at the row's first nozzle: back += pl, pl = 0
   at the row's last nozzle:  back += pr, pr = 0
   cap     = 0 if missing, else 12
   a       = min(keep, cap)
   over    = keep - a                                    own excess, to the residual
   room    = cap - a

Step 2, the resolver. A push travels to the neighbour and, for what the neighbour cannot take, to exactly one nozzle further out. What is still left returns to the residual of the nozzle that pushed it. Where two pushes meet in one nozzle they share its room by this rule:

.. code-block:: text

   share(room, L, R):
       if L + R <= room:            return (L, R)
       h = room >> 1
       if L <= h:                   return (L, room - L)
       if R <= room - h:            return (room - R, R)
       return (h, room - h)

For each nozzle ``n`` of a row, with values outside the row taken as 0:

.. code-block:: text

   first hop:   L1 = pr[n-1], R1 = pl[n+1]
                (t1L, t1R) = share(room[n], L1, R1)
                goR[n] = L1 - t1L                        travels on to n+1
                goL[n] = R1 - t1R                        travels on to n-1
                room2[n] = room[n] - t1L - t1R
   second hop:  L2 = goR[n-1], R2 = goL[n+1]
                (t2L, t2R) = share(room2[n], L2, R2)
                P[n] = a[n] + t1L + t1R + t2L + t2R      0 .. 12
   returns:     L2 - t2L returns to n-2, R2 - t2R returns to n+2
                at the row's last nozzle goR returns to n-1 (its pusher)
                at the row's first nozzle goL returns to n+1

A missing nozzle has ``cap`` = 0 and so ``room`` = 0: it takes nothing and never fires, and whatever reaches it travels on or returns. The drop fired is ``f = P >> 2`` and the rounding error ``e = P & 3`` is kept. The residual before the phase cap is

.. code-block:: text

   res[n] = back[n] + over[n] + e[n] + (returns to n)

Every nozzle's result depends only on nozzles ``n-4`` to ``n+4`` of the same line, so the lanes can compute it window by window with a fixed delay, with no carry chain along the line.

Phase cap
---------

Nozzle ``n`` fires in phase ``stagger[n mod 16]``. The cap holds each phase to its programmed count and spreads the removals of a phase over its limit evenly along the whole line, so every colour that holds the phase's drops gives up its share. It needs the line's totals before its first decision, so it is applied when the resolved line is read out of the fire buffer, one tick after the lanes computed it (section Data flow).

Because the table is a permutation, each position ``j = n mod 16`` belongs to exactly one phase, and the hardware works per position. With ``lim[j]`` the shadow ``LIMIT`` of phase ``stagger[j]`` clamped to 512, and ``T[j]`` the number of nozzles of position ``j`` in the line with ``f[n] > 0`` (0 to 512):

.. code-block:: text

   for j in 0 .. 15:
       if T[j] <= lim[j]:  every drop of position j fires
       else:
           acc = (T[j] * R[t mod 8]) >> 3           R = 0, 4, 2, 6, 1, 5, 3, 7
           for n in j, j + 16, .. 8176 + j  with f[n] > 0:
               acc += lim[j]
               if acc >= T[j]:  acc -= T[j]                      kept
               else:            removed[n] = f[n];  f[n] = 0
   residual read by the next line: min(res[n] + 4 * removed[n], 15)

Each phase therefore fires exactly ``min(T, lim)`` nozzles, and drop ``k`` of an over-limit phase (counted from 0 in nozzle order) is kept when ``floor(((k + 1) * lim + a) / T)`` exceeds ``floor((k * lim + a) / T)``, with ``a`` the accumulator's start. The start depends on the line's tick number ``t`` within its sheet, so the removed nozzles move from line to line and repeat every eight lines. At full density and ``LIMIT`` 384 every nozzle loses its drop in two of each eight lines. At ``LIMIT`` 300, a line with drops at every nozzle of rows 0 and 1 only (256 a phase) fires all of them, and a line with drops at every nozzle (512 a phase) fires 300 in each phase, 75 of each colour's 128. The removed density returns to the same nozzle in the next line, where the next line reads a residual (``MODE`` 2 or 3, not at a sheet's tick 0, not in a blank row); elsewhere it is dropped.

Two copies of the same decider (``cap_decide``) walk the line in the same order from the same state. The one in the serializer zeroes the removed drops of the frame it sends. The one in the lanes reads the previous line from the fire buffer beside each input word and adds the removed density to the residual that each lane reads, so the residual SRAM keeps its access pattern. ``phase_cap`` counts ``T`` for the line in the lanes and holds the previous line's totals and limits for both deciders from the tick that starts a line until the next one.

Sheets and the alignment buffer
-------------------------------

The nozzle rows of the printhead are staggered along the paper, so row ``r`` prints line ``t - offset_r`` at tick ``t``. Row ``r`` owns ``offset_r + 2`` line slots of 64 words in the align buffer: line ``L`` of row ``r`` goes to slot ``base_r + (L mod (offset_r + 2))``, where ``base_r`` is the sum of ``offset_q + 2`` over the rows ``q < r``. The slot that line ``L`` takes last held line ``L - offset_r - 2``, printed at tick ``L - 2``, which is why a line may be written only after tick ``L - 2`` has been processed. The rows take at most 12 slots (768 words), so the four offsets may add up to at most 4, and the fire buffer takes words 768 to 1,023. Holding a whole resolved line for the phase cap took the two slots that allowed a sum of 6 before.

Each slot has a valid flag and a 4-bit tag, the low bits of the line number that it holds. At a sheet's start every flag is cleared. When a line's payload starts, its four slots are marked not valid; when its CRC passes they become valid with the line's tag. At tick ``t`` a row reads as blank when ``t - offset_r`` is below 0 or above the ``LAST`` line, or when its slot is not valid or has another tag, and the tick clears the flag of the slot that it read. A slot is read once for each line that it holds, so a line that never arrives, or is discarded as too early, leaves its slot not valid. Without that clear the slot would still hold the line 16 x k numbers below, whose 4-bit tag is the same. Blank rows are not read from the SRAM. The lanes take a blank row as zero drops with a zero residual (``row_blank``), so it fires nothing, even where the line before it left a residual, and its residual starts again from 0.

A sheet starts at the header of line 0 and ends when tick ``last + max(offset)`` has been processed. At tick 0 the residual reads as 0 for every nozzle, so nothing from an earlier sheet or from power-up reaches the paper.

Memories
--------

All seven memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.5 x 191.3 um, pins on one long edge, Metal1 to Metal4 blocked), each in an ``sram_512x64`` wrapper that registers the read data beside the pins. Read data is therefore valid two cycles after the address.

.. list-table::
   :header-rows: 1

   * - instance
     - content
     - word layout
     - traffic at 8 lanes
   * - ``u_align_ram0``, ``u_align_ram1``
     - align buffer (words 0 to 767) and fire buffer (256 words); buffer word ``a`` is in ``u_align_ram[a mod 2]`` at address ``a >> 1``, and fire buffer word ``k`` is in the other SRAM, ``u_align_ram[(k + 1) mod 2]``, at address ``384 + (k >> 1)``
     - 32 nozzles, nozzle ``32w + k`` of the slot's row (or of the line, in the fire buffer) in bits ``[2k+1:2k]``
     - about 1.2 accesses a cycle over both
   * - ``u_map_ram0`` to ``u_map_ram3``
     - nozzle map; map word ``k`` is in ``u_map_ram[k mod 4]`` at address ``k >> 2``
     - 4 entries, nozzle ``4k + j`` in bits ``[16j+15:16j]``
     - two banks read each cycle, each every other cycle
   * - ``u_resid_ram``
     - residual; word ``a`` holds nozzles ``16a`` to ``16a+15``
     - nozzle ``16a + j`` in bits ``[4j+3:4j]``
     - a read and a write every two cycles

The align SRAMs serve four streams through a fixed schedule of eight cycles. The lanes read each input word together with the fire buffer word of the same nozzles, which lies in the other SRAM, so a lane read takes both SRAMs for one cycle. A blank row's input word is not read, but its fire buffer word is.

.. list-table:: Align SRAM schedule
   :header-rows: 1

   * - cycle mod 8
     - ``u_align_ram0``
     - ``u_align_ram1``
   * - 0, 2, 4, 6
     - lane read
     - lane read
   * - 1
     - fire buffer write
     - parser write
   * - 3
     - serializer read
     - fire buffer write
   * - 5
     - parser write
     - serializer read
   * - 7
     - fire buffer write
     - fire buffer write

Every stream walks consecutive words, which alternate between the two SRAMs. The lanes get 0.5 word pairs a cycle and the fire buffer writes 0.5 words, twice what 8 lanes need. The serializer gets 0.25 words a cycle against the 0.19 it takes, and the parser 0.25 against the 0.21 that the link delivers at most (64 bits every four ``rx_clk`` cycles). The schedule needs no priority, and no stream can starve another.

The residual SRAM reads on even cycles and writes on odd cycles of the line. The map reader reads banks 0 and 1 in one cycle and banks 2 and 3 in the next.

Units
-----

Every unit is one module in ``rtl/``. Stream ports transfer a word on a rising edge where valid and ready are both high. Every unit uses ``rst_sys_n`` unless said otherwise, and its clocks are given in section Clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rx_frontend``
     - ``clk_rx``
     - registers ``rx_data`` and ``rx_valid`` at the pads and writes ``{sop, data}`` words into the FIFO, ``sop`` marking a packet's first word
   * - ``async_fifo``
     - ``clk_rx``, read side on ``clk_free``
     - 16 words of 17 bits, Gray-coded pointers through ``sync_2ff``
   * - ``packet_parser``
     - ``clk_free``, payload path on ``clk_payload``
     - frames packets, checks both CRCs, applies register writes, writes map words and line words, keeps ``MAP_ERROR`` and the reload sequence
   * - ``config_regs``
     - ``clk_config``, ``STATUS`` on ``clk_free``
     - live and shadow registers, the stagger and offset checks at sheet start, ``STATUS``
   * - ``align_ctrl``
     - ``clk_align``, slot phase on ``clk_free``
     - the sheet sequence (ticks, slots, blanking, sheet end), the line waiting in the fire buffer, the slot schedule and its four streams
   * - ``line_engine``
     - ``clk_lane``
     - holds ``map_reader``, ``comp_lane`` x ``LANES``, ``resolver``, ``phase_cap`` and ``resid_ctrl``; one line per start pulse
   * - ``map_reader``
     - ``clk_lane``
     - reads two map banks a cycle into the 128-bit map bus, registered at the bank pins and again at the lanes; passes parser map writes to the banks between sheets
   * - ``comp_lane``
     - ``clk_lane``
     - step 1 of Compensation for one nozzle a cycle
   * - ``resolver``
     - ``clk_lane``
     - step 2 for a window of ``LANES`` nozzles, with the neighbouring windows held in registers
   * - ``phase_cap``
     - ``clk_lane``
     - counts each position's drops, and holds the previous line's limits, limit less total and accumulator starts for the two deciders
   * - ``cap_decide``
     - ``clk_lane`` in ``line_engine``, ``clk_fire`` in ``fire_serializer``
     - the phase cap's decision for up to 16 consecutive nozzles a cycle, one accumulator a position
   * - ``resid_ctrl``
     - ``clk_lane``
     - residual reads ahead of the lanes and write-back behind them
   * - ``fire_serializer``
     - ``clk_fire``, output stage on ``clk_free``
     - reads the waiting line out of the fire buffer, applies the cap, sends header and data beats, the phase strobes and the fault cut
   * - ``encoder``
     - ``clk_free``
     - synchronizers, quadrature decoder and line-tick divider
   * - ``mbist_ctrl``
     - ``clk_mbist``, synchronizer and result on ``clk_free``
     - March C- sequence for all SRAMs, result
   * - ``mbist_collar``
     - the SRAM's clock
     - drives one SRAM's BIST port and compares its read data
   * - ``clock_reset``
     - roots, ``clk_free``
     - reset synchronizers with test bypass, ``rx_clk`` test mux, root clock gates and their enable flops, ``tx_clk`` divider
   * - ``chinook_core``
     - 
     - all of the above and the seven SRAMs
   * - ``chinook``
     - 
     - the 77 pads and ``chinook_core``

Internal connections
~~~~~~~~~~~~~~~~~~~~

The connections between units are fixed here so that units can be written apart. Widths are in brackets.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``rx_frontend``
     - ``async_fifo``
     - ``wr_en``, ``wr_data[16:0]`` (bit 16 is ``sop``), back ``full``; ``rx_overflow`` (pulses, ``clk_rx``) to ``config_regs``
   * - ``async_fifo``
     - ``packet_parser``
     - ``rd_data[16:0]``, ``empty``, back ``rd_en``
   * - ``packet_parser``
     - ``config_regs``
     - ``reg_wr``, ``reg_addr[7:0]``, ``reg_data[15:0]``, ``shadow_load`` (one pulse at a sheet's start)
   * - ``packet_parser``
     - ``map_reader``
     - ``mw_valid``, ``mw_index[10:0]``, ``mw_data[63:0]``, one map word a pulse; ``map_open`` (a map packet is in progress) to ``clock_reset``
   * - ``packet_parser``
     - ``align_ctrl``
     - ``sheet_start``, ``line_begin`` (pulse at an accepted line's header; ``sheet_start`` in the same cycle for line 0), ``line_num[15:0]``, ``line_last`` (loaded with ``line_begin``, and also for a ``LAST`` line that is too early); ``lw_valid``, ``lw_row[1:0]``, ``lw_word[5:0]``, ``lw_data[63:0]``, back ``lw_ready``; ``line_end``, ``line_crc_ok`` (pulse at the payload CRC)
   * - ``align_ctrl``
     - ``packet_parser``
     - ``sheet_active``, ``lines_done[15:0]`` (ticks of this sheet that have been processed)
   * - ``packet_parser``
     - ``config_regs``
     - status pulses ``hdr_error``, ``line_crc_error``, ``map_crc_error``, ``refused``, ``line_order``, and the level ``map_error``
   * - ``config_regs``
     - ``align_ctrl``
     - shadow ``offsets[15:0]``
   * - ``config_regs``
     - ``line_engine``
     - shadow ``mode[1:0]``, ``gain[7:0]``, ``slot_limit[159:0]`` (position ``j`` in bits ``[10j+9:10j]``, the limit of phase ``stagger[j]``, clamped to 512)
   * - ``config_regs``
     - ``align_ctrl``, ``fire_serializer``
     - shadow ``stagger[63:0]`` (entry ``i`` in bits ``[4i+3:4i]``) to ``align_ctrl``, which carries it with each line; ``status[12:0]`` to ``fire_serializer``
   * - ``config_regs``
     - ``encoder``
     - live ``line_div[15:0]``
   * - ``encoder``
     - ``align_ctrl``, ``fire_serializer``
     - ``tick`` (one-cycle pulse); ``enc_error`` pulse to ``config_regs``
   * - ``align_ctrl``
     - ``line_engine``
     - ``eng_start`` (pulse, ``START_DELAY`` after the tick), ``eng_first`` (with it: tick 0), ``eng_row_blank[3:0]`` (with it: row ``r`` is blank), ``ar_valid``, ``ar_data[63:0]`` and ``ar_ring[63:0]`` (the previous line's fire buffer word of the same nozzles), back ``ar_ready`` (256 words a line, blank rows as zeros); ``frame_start`` as ``send``, ``frame_tick[2:0]`` as ``cap_tick``
   * - ``line_engine``
     - ``align_ctrl``
     - ``fw_valid``, ``fw_data[63:0]`` (256 uncapped words a line, always accepted), ``eng_done`` (pulse with the last word), ``eng_busy``; ``line_cycles[10:0]``, ``cap_limit[159:0]``, ``cap_difference[175:0]`` and ``cap_start[159:0]`` (position ``j`` in bits ``[10j+9:10j]``, ``[11j+10:11j]`` and ``[10j+9:10j]``) to ``fire_serializer``
   * - ``align_ctrl``
     - ``fire_serializer``
     - ``frame_start`` (pulse at the tick that sends the waiting line), ``frame_tick[7:0]``, ``frame_first``, ``frame_last``, ``frame_blank``, ``frame_stagger[63:0]`` (the line's own header and table), ``frame_waiting``, ``tick_taken`` (the accepted tick, which the serializer takes as its tick); ``fr_valid``, ``fr_data[63:0]``, back ``fr_ready``; back ``ser_busy``
   * - ``align_ctrl``
     - ``config_regs``
     - ``overrun`` pulse
   * - ``fire_serializer``
     - ``config_regs``
     - ``fault_seen`` pulse
   * - ``fire_serializer``
     - ``clock_reset``
     - ``tx_run``; back ``tx_rise`` (the next ``sys_clk`` edge raises ``tx_clk``)
   * - ``mbist_ctrl``
     - all
     - ``mbist_mode`` (synchronized ``mbist_en``; SRAM ``bist_en``, opens every gate), ``mbist_status[8:0]`` to ``fire_serializer``
   * - ``packet_parser``
     - ``clock_reset``
     - ``header_open`` (a packet header is being read), ``line_open`` (an accepted line packet is in progress), ``payload_req``
   * - ``align_ctrl``, ``config_regs``
     - ``clock_reset``
     - ``align_busy``, ``fill_busy`` (the slot limits are being filled)
   * - requesters
     - ``clock_reset``
     - ``en_lane_req``, ``en_map_req``, ``en_resid_req``, ``en_fire_req``, ``en_align_req``, ``en_config_req``, ``en_payload_req``, formed in ``chinook_core`` (section Clocks)

``line_engine`` has the ports of the four map banks and of the residual SRAM, and ``align_ctrl`` those of the two align SRAMs: ``men``, ``wen``, ``ren``, ``addr[8:0]``, ``din[63:0]`` and the registered ``dout[63:0]`` of ``sram_512x64``. Each ``mbist_collar`` connects to its wrapper's ``bist_*`` ports and ``dout``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``sys_clk``
     - south pad
     - 8.51 ns (50 ns in ``shift``)
     - every register but the receiver's, through one of nine gates beside the root
   * - ``rx_clk``
     - west pad, through the test mux beside it
     - 10 ns
     - ``rx_frontend``, the FIFO's write side
   * - ``tx_clk``
     - divider flop on ``clk_free``, east pad
     - 17.02 ns
     - forwarded with ``fire_data`` and ``phase_strobe``

The ``sys_clk`` root feeds nothing but nine ``sg13g2_slgcp_1`` gates in ``clock_reset`` and the ``rx_clk`` test mux. Every register on ``sys_clk`` therefore sits behind exactly one gate, and every branch has the same structure (root, gate, the branch's own tree), which lets the tree builder balance the branches against each other. The registers that must run between sheets are on ``clk_free``, whose gate has its enable tied high.

.. list-table:: Gated clocks
   :header-rows: 1

   * - clock
     - gate
     - clocks
     - request
   * - ``clk_free``
     - ``u_free_gate``
     - reset synchronizer, gate enable flops, ``tx_clk`` divider, ``encoder``, FIFO read side, parser input register and packet control, ``STATUS`` and the overflow synchronizer, align slot phase, serializer output stage, ``mbist_en`` synchronizer and MBIST result
     - always
   * - ``clk_lane``
     - ``u_lane_gate``
     - ``line_engine``
     - ``sheet_active | eng_busy | line_waiting`` (a line waits in the fire buffer, so ``phase_cap`` takes its values when the frame starts)
   * - ``clk_map``
     - ``u_map_gate``
     - map SRAMs and their collars
     - ``en_lane_req | map_open``
   * - ``clk_resid``
     - ``u_resid_gate``
     - residual SRAM and its collar
     - ``en_lane_req``
   * - ``clk_fire``
     - ``u_fire_gate``
     - serializer frame logic and strobe train
     - ``STATUS[12]``, a line waiting in the fire buffer, a frame starting, pending or in progress, a train pending or running
   * - ``clk_align``
     - ``u_align_gate``
     - ``align_ctrl``, align SRAMs and their collars
     - ``align_busy | header_open | line_open``
   * - ``clk_config``
     - ``u_config_gate``
     - live and shadow registers, stagger and offset checks, slot limits
     - ``header_open | reg_wr | shadow_load | fill_busy``
   * - ``clk_mbist``
     - ``u_mbist_gate``
     - MBIST sequence and command bus
     - ``mbist_mode`` alone
   * - ``clk_payload``
     - ``u_payload_gate``
     - parser header fields and checks, CRC, word assembly, line word queue, the fields that go with the parser's pulses
     - ``payload_req``

Each enable is registered by a flop on ``clk_free`` beside the gates. A request that is high in cycle ``c`` sets the enable on the edge that ends ``c``, and the gate's latch, open while the root is low, then passes the edge that ends cycle ``c + 1``. A request must therefore be high in the cycle before every edge on which its region changes state, including the first one. The enable path has one period less the insertion delay of ``clk_free``, since the gate's own clock pin sits on the root. Every enable but those of ``clk_free`` and ``clk_mbist`` is ORed with ``mbist_mode``. The ``SCE`` input of every gate, ``u_free_gate`` included, is ``test_mode & scan_en``, so shift pulses always pass.

Enable timing
~~~~~~~~~~~~~

The lane, map, residual and fire requests are those of the earlier root gates. The others are derived as follows, with ``w`` the cycle in which a parser pulse is high.

- Align. The parser's header states (``header_open``) hold in the cycle in which the header's last word is taken, which is the cycle before ``sheet_start`` and ``line_begin``. ``line_open`` then holds from that pulse until the line's CRC word is taken, which covers the line words and ``line_end``. ``align_busy`` is ``sheet_active``, the line in progress, a line waiting in the fire buffer, the fire buffer's writes and reads, ``busy_q`` (one cycle behind the serializer's ``ser_busy``) and the words in the parser queue. The slot phase counts on ``clk_free``, so the time slots keep their place against the other counters while the clock is stopped. The registers derived from the shadow offsets (``cfg_*``) and ``busy_q`` can be stale while the clock is stopped, including after reset. Both are read only within a sheet, and they take their value on the edges that follow the next line header.
- Configuration. ``header_open`` holds in every cycle of a header, so the gate is open from at least two edges before the earliest ``reg_wr`` or ``shadow_load``. The write and the shadow copy land on the edge that ends cycle ``w``, as without the gate. ``reg_wr`` and ``shadow_load`` keep the gate open for the next edge, on which the stagger and offset checks follow the new values, and ``fill_busy`` covers the 17 cycles of the slot limit fill. No register write moves by a cycle. ``STATUS`` and the overflow synchronizer are on ``clk_free``, because they capture events and follow ``map_error`` and ``sheet_active`` between sheets.
- Payload. ``payload_req`` is a word waiting in the FIFO, a word in the parser's input register, a header, map or line state, or a word in the line queue. Every payload register changes only with a consumed word or a word taken by ``align_ctrl``, and a consumed word was already in the input register, or was being read from the FIFO, one cycle earlier. ``lines_done_next`` is refreshed on every edge of the payload clock, and the header states keep that clock running from the first header word, so it is current when a line number is checked.
- MBIST. The enable is ``mbist_mode`` alone, so the edge right after ``mbist_mode`` rises is always blocked. The controller issues its first access from ``IDLE``, with its counters cleared on the edge after ``mbist_mode`` fell (which the gate still passes), so the command bus changes on the same edges as it would on a free clock after one idle cycle. The result register is on ``clk_free`` and follows the collars' fail flags.

Special cases:

- Shift. ``SCE`` passes every pulse whatever the enables. A change of ``SCE`` while the root is high takes effect in the next low phase, so no pulse is cut.
- Entering ``mbist`` with the gates closed. Every gate opens on the second edge after ``mbist_mode`` rises. The controller's first command leaves on that edge, and the collars first need the edge after it. When ``mbist_en`` falls, the controller and the collars stop after the next edge, which is why the chip must be reset before printing.
- A map packet between sheets. ``map_open`` rises on the edge after the header is accepted, and the first map word is written at least four words later. It falls with the CRC word, after the last map write.
- A register write right after the configuration gate opens. The gate opens while the header is read, at least two edges before the write.
- Reset. The enable flops clear with ``rst_sys_n`` and every gated register clears asynchronously, so no region needs a clock edge to reset. After reset only ``clk_free`` runs until the first packet. With the ``rx_clk`` domain held in reset alone the FIFO stays empty, so ``payload_req`` and every request that follows a packet stay low.

Register groups
~~~~~~~~~~~~~~~

Inside an open region, a register that loads only on some cycles is clocked through a group gate of its own. A group is the set of flops on one enable net, so a register whose bits load on different conditions (a queue's entries, the phase cap's credits) is several groups. Release 1.2 gates every group of 16 or more flops that loads in fewer than half of the print cycles, by the power table of release 1.1 (``runs/power_release_1_1.rst``), where 4,415 such flops took 16.4 mW of clock-pin power while their values recirculated through enable muxes. ``runs/group_gates_1_2.rst`` lists each group with its predicted saving. The configuration registers are not gated, because their root gate already passes the clock in 0.2% of cycles, and groups of fewer than 16 flops (the residual write buffer, the fire buffer, the slot tags) keep their muxes.

A group gate (``group_gate``) is an ``sg13g2_slgcp_1`` (``u_cell``) followed by one ``sg13g2_buf_8`` (``u_drive``), which drives the group's leaves. The kit has the gate in one size only, and its output cannot drive a level of leaf buffers within the clock slew limit. Its clock is the register's region clock, so every group gate sits below its root gate and stops with it between sheets. One gate serves at most 32 flops, and at most 16 of an SRAM's read-data register, whose flops lie along 763 um of the macro's pin edge; the gates of one group share its enable. Where a group's registers lie in more than one band (see Bands and trunks), the gate and its buffer are cloned before the tree is built: the gate moves to the band that holds most of the group's registers, and each other band gets a copy on the same clock, enable and scan enable, beside that band's registers, so that no group's tree crosses an SRAM row. In release 1.2 five groups have such a copy (the two line-word data halves, the fire and beat registers and one line-settings group).

The gate's enable is the register's load condition, formed in the same cycle, and the gated register loads on every edge that the gate passes. The latch in the gate is open while its clock is low, so the enable must settle before the rising edge at the gate, which comes earlier than at the registers by the gate's own insertion (about 0.6 ns). Only the scan enable (``test_mode & scan_en``) forces a group gate open. In ``mbist`` the root gates open, but the group gates keep their enables, so the registers load exactly as when printing.

.. list-table:: Group gates
   :header-rows: 1

   * - unit
     - registers
     - enable
     - gates
   * - ``align_ctrl``
     - ``ar_queue``, ``ar_ring_queue``, ``fw_queue`` (a queue for each word parity) and ``fr_queue`` entries
     - the entry's write
     - 32
   * - ``align_ctrl``
     - a line's header fields and stagger table, at its tick and at the tick that sends its frame
     - the line's start, the frame's send
     - 6
   * - ``align_ctrl``
     - ``lw_data_q`` and ``lw_addr_q`` entries
     - the entry's push
     - 6
   * - ``align_ctrl``
     - ``read_line``, ``read_slot`` of each row
     - the line start or the settle step
     - 4
   * - ``align_ctrl``
     - divider, ``line_slot`` and ``line_blank``, ``last_line``, ``lines_done``
     - their own loads
     - 4
   * - ``sram_512x64``
     - ``dout`` of each of the seven wrappers
     - ``read_q``
     - 28
   * - ``line_engine``
     - line settings (limits, densities, blank rows, mask and modes)
     - ``accept_start``
     - 6
   * - ``line_engine``
     - ``drops`` and ``prior`` halves, ``fifo_word`` and ``fifo_ring`` entries, ``fw_data``
     - the half's pop, the entry's push, the fire wait
     - 26
   * - ``map_reader``, ``resid_ctrl``
     - ``entries``, ``read_buffer`` halves, ``resid_din``
     - the half's arrival, the write issue
     - 14
   * - ``phase_cap``
     - ``count`` of each position, the values held for the deciders
     - the restart or the position's drop, the frame's send
     - 32
   * - ``cap_decide`` in ``line_engine`` and in ``fire_serializer``
     - ``balance`` of each position
     - the restart or the position's drop while it is over
     - 32
   * - ``packet_parser``
     - spare word, head word, assembly, header fields, register write, CRC, ``head0``
     - the word taken in each state
     - 12
   * - ``async_fifo``
     - ``storage`` entries, on ``clk_rx``
     - the entry's write
     - 16
   * - ``fire_serializer``
     - ``fire_data``, ``beat_data``
     - the launch and the beat
     - 2

Crossings
~~~~~~~~~

The receiver reaches ``clk_free`` through the FIFO's Gray pointers and through ``rx_overflow``, each by a ``sync_2ff``. A lost word starts a pulse on ``rx_overflow`` of two ``clk_rx`` cycles (20 ns), and the pulse is followed by at least two cycles low. Each level spans at least two ``clk_free`` edges, so the synchronizer sees every pulse, and ``STATUS[10]`` is set on the rising edge of its output. A word that is lost during a pulse or its low gap raises the next pulse, so a loss after a status clear always sets the flag again. During a long overflow the flag is set again every four ``clk_rx`` cycles.

Resets
------

``rst_n`` clears both domains at once. The ``sys_clk`` domain is released by a ``sync_2ff`` on ``clk_free``. The ``rx_clk`` domain's synchronizer takes the released ``sys_clk`` reset as its input, so the receiver is always released after the logic behind the FIFO. A pulse of 50 ns covers both synchronizers (two edges of each clock need 20 ns of ``rx_clk``) and the asynchronous clear of every pipeline and handshake, none of which needs a clock. In test mode a mux after each synchronizer passes ``rst_n`` directly.

What a reset of each domain alone does:

- ``sys_clk`` domain: never alone from the pin, since the ``rx_clk`` domain follows it.
- ``rx_clk`` domain: stays in reset while ``rx_clk`` is stopped. The receiver then drops every word; the FIFO stays empty and the rest of the chip is unaffected. Two ``rx_clk`` edges after the clock returns the receiver accepts words.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register, ``sys_clk``
     - 8.51 ns less 0.25 ns setup uncertainty and 5% OCV: about 7.8 ns of logic and wire
   * - SRAM read
     - 6.4 ns clock-to-output at the slow corner, then the wrapper's flop
   * - ``rx_data``, ``rx_valid``
     - input delay 4.5 ns max, 0 min, on ``rx_clk``; the pad and the input flops take the rest
   * - ``fire_data``, ``phase_strobe``
     - output delay 7.7 ns max, 0 min, on ``tx_clk`` at its pin, 8 pF
   * - scan shift
     - input and output delay 10 ns of the 50 ns period
   * - clock gate enable
     - one period less the insertion delay of ``clk_free``, from a flop beside the gates

The outputs launch on the ``sys_clk`` edge on which ``tx_clk`` rises and are captured on the next rising edge of ``tx_clk``, 17.02 ns later. The output pad takes about 3.9 ns into 8 pF, and so does the ``tx_clk`` pad, so setup has about 8 ns to spare and hold none. The ``tx_clk`` divider and its pad sit beside the output flops, and the data paths get hold repair. The ``rx_clk`` tree is local to the west pads, and the inputs carry hold delay for its insertion, because the input's minimum delay is 0 at the pins.

The lanes' pipeline is about 30 cycles deep at 8 lanes, well inside the 80 cycles that the throughput allows.

Clock skew budget
~~~~~~~~~~~~~~~~~

The clock arrivals at every ``sys_clk`` register (flip-flops and lockup latches) must lie within 0.5 ns of each other at the slow corner on the routed, extracted chip. Skew counts twice against the period, once as setup lost on a path from a late to an early register and once as hold delay that the repair must add the other way. At 0.5 ns it costs 6% of the 8.51 ns period, which the logic budget above keeps, and it keeps the hold buffers to a few hundred, where a spread of 3 ns took 1,867.

The SRAM clock pins may arrive up to 1.5 ns before the registers' median and never after the latest register. An early SRAM clock gives the read path, whose 6.4 ns clock-to-output leaves little of the period, some of the margin that the address and write data paths have to spare. ``flow/checks/clock_arrivals.py`` measures both in ``make signoff`` and reports the hold buffers that the repair added.

Clock tree
~~~~~~~~~~

The tree below each root gate is built for its load and for the 150 ps clock slew limit, not with the tree builder's own choice of cells, which put ``sg13g2_buf_16`` at every level and added dummy loads for balance.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - load and reason
   * - leaf
     - ``sg13g2_buf_4``
     - up to 8 register clock pins (the Liberty fanout limit) within a cluster of 100 um, about 23 fF of pins and 20 fF of wire, which ``sg13g2_buf_4`` drives in about 0.09 ns of slew at the slow corner
   * - branch
     - ``sg13g2_buf_4``
     - up to 8 leaf inputs of 3.7 fF and branch wires of up to 200 um between buffers
   * - root of each gate's tree
     - ``sg13g2_buf_8``
     - the first level's wires across the region
   * - SRAM clock pins
     - ``sg13g2_buf_16``
     - two macros' clock and BIST clock pins, which a leaf buffer drove with 0.34 ns of slew
   * - far registers
     - ``sg13g2_buf_4`` leaf, ``sg13g2_buf_8`` repeaters every 300 um
     - registers more than 150 um from their leaf, mostly synchronizers and spare flops beside their pads

No dummy loads are used. The tree builder clusters sinks only on nets with a few hundred of them, so on the smaller gated nets a leaf could reach registers over a millimetre away. After the tree is built, such a register moves to the nearest leaf of its own gate with a free load, or its group gets a leaf of its own, fed through repeaters from a branch as many levels up as the wire needs repeaters. Registers that the builder hung on a branch net, one level early, get a leaf of their own.

The delay that balances the regions is placed below each root gate, between the gate and its tree, so it stops with the gate between sheets. It is set in three steps:

1. Within each gate's tree, every leaf whose registers arrive more than 0.08 ns before the 85th percentile of that tree's leaves gets ``sg13g2_buf_2`` pads ahead of it, about 0.1 ns each.
2. Between the trees, a chain of ``sg13g2_buf_2`` behind each early gate brings the middle of its range of arrivals (first to 99th percentile) to the latest one, first on the placement estimate and again after legalization.
3. After routing, the final ECO sets the count of each gate's chain again on its own extraction. No other clock buffer is added after routing.

The SRAM clocks are then set to 1.1 ns ahead of the leaves' median: an SRAM that comes earlier gets pads, and one that comes more than 0.1 ns later has its driver fed from the first net higher up its tree (below its root gate's or band buffer's output) that is early enough, or the earliest one with a free load. Release 1.2 found three SRAMs 0.8 to 1.0 ns late on their leaves, where their data and address inputs took about 300 hold cells. The tree's root nets carry the tree builder's default routing rule; no wider rule is applied to the other clock nets, because their wire capacitance is a small part of the tree's power next to the register clock pins and the buffers.

Bands and trunks
^^^^^^^^^^^^^^^^

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a vertical clock wire can cross an SRAM row only through the 80 um channel between the row's two macros or beyond the row's ends. A branch net that crosses a row detours around it, and in release 1.1 such nets took the register arrivals from a 0.39 ns spread at the tree stage to 1.19 ns on the routed wires. The logic between two full SRAM rows is a band, and the residual row, which covers only the core's east half, does not divide the band below the map rows.

Before the tree is built, each root gate whose clock pins lie in more than one band drives a split buffer (``clksplit_*``, ``sg13g2_buf_8``) beside it, which feeds one band buffer (``clkband_*``) per band: the gate's own band directly, and every other band through a trunk of ``sg13g2_buf_8`` repeaters (``clkcross_*``) that crosses each row in the channel nearest its path, with a repeater just outside the row on both sides and at least one every 350 um. Each pin moves to its band buffer's net, so the tree builder builds each band's tree by itself and no tree net crosses a row. The nets from the gate to the band buffers are marked special while the tree is built, so that the builder passes over them. Each band buffer is then balanced as a root of its own, with its chain behind it.

Group gates in the tree
^^^^^^^^^^^^^^^^^^^^^^^

The tree builder takes a group gate's clock pin for one more sink of its region's leaves, so the gate's registers come a gate, a buffer and a leaf level (about 0.6 to 0.9 ns) after the region's other registers. After the tree is built, each group gate moves to the net of its band buffer's tree, in its own band, whose arrival is nearest the tree's middle register arrival less the gate's own insertion and a margin of 0.1 ns, and not later. Nets within 400 um are tried first, then within 1,200 um. A net driven by a gate is never taken, since a gate drives its one buffer alone. Where a small tree has no net early enough, the gate takes the earliest net in reach, and the leaf balance brings that tree's own leaves up to the gate's registers. The band buffers and the root gates are balanced first, each by a chain of ``sg13g2_buf_2`` (ahead of a band buffer's input, behind a root gate's output), and each group gate then gets a chain between the gate and its ``u_drive`` that brings its registers to the same middle arrival. After routing, the final ECO sets both kinds of chain again on its extraction.

Clock cells left without loads by these moves are taken out at the end of the tree stage and in every ECO round.

Judging a tree
^^^^^^^^^^^^^^

A tree is judged with ``flow/scripts/judge_tree.tcl`` on the global route's parasitics, with the wire capacitance scaled by 1.12 as sign-off scales it at the slow corner, before any detailed route. It reports the register arrivals by gate or band buffer and by band, the output slew and delay of every gate and gate buffer, the register clock slew, the tree's cells by kind and, at the typical corner with a sign-off activity file, the tree's power.

Timing closure
~~~~~~~~~~~~~~

A scan chain's lockup latch is clocked from its launching flop's own leaf and stands beside that flop, so that it shares the flop's arrival; before release 1.2 the latches hung on band trunk nets up to 1.5 ns ahead of every flop. Each root branch's scan flops are stitched clock net by clock net, so that a chain steps between group gates' trees only at the ends of their groups, which keeps shift hold repair short.

Hold repair runs in two passes. The first leaves alone every path whose setup slack would fall below 0.9 ns (``HOLD_SETUP_MARGIN``), since a delay cell that buys 0.3 ns of hold at the fast corner costs about 0.65 ns of setup at the slow corner. The second mends what the first left with the ordinary margin. The hold cells on the 100 worst setup paths of each mode are counted on the sign-off extraction by ``flow/checks/hold_on_setup.py``.

The flow's own constraints (``flow/sdc/chinook_flow.sdc``) add a limit of 1.0 ns on every net's slew, about an eighth of the period, below Liberty's 2.5 ns, so that repair leaves no slow net on a path with little setup slack (in release 1.1 a net on the worst setup path had 1.27 ns of slew and 1.04 ns of delay). The sign-off modes leave this limit out, because it would also hold the output pads' board side, which sees 2.26 ns at 8 pF within the pad's delay tables.

Floorplan
---------

The core is sized to 52% utilization, and the size is fixed at RTL freeze. The SRAMs take 1.05 mm2. The plan assumed 0.6 mm2 of standard cells, which gave a 1.75 mm core and a 2.45 mm die. After scan insertion and global placement the cells take 0.80 to 0.83 mm2 (47,600 to 47,800 cells at 6 and 8 lanes), so the core is 1.90 mm square and the die 2.60 mm, with 350 um from each die edge to the core for the bond pads, the seal ring, the pad cells and the supply ring. The north side carries 22 pads, 1.76 mm of pad cells in the 1.96 mm between the corners, so the die is close to pad-limited.

The SRAMs lie in four rows of two with an 80 um channel between the two macros of a row. Rows 1 and 2 are placed R0 with their pins down, rows 3 and 4 MX with their pins up, so every pin edge faces the logic that uses it.

.. list-table::
   :header-rows: 1

   * - north to south
     - contents
   * - row 1, against the core edge
     - ``u_align_ram0``, ``u_align_ram1``, pins down
   * - band A, about 350 um
     - parser and configuration (west), align arbiter and serializer (east, near the output pads)
   * - row 2
     - ``u_map_ram0``, ``u_map_ram1``, pins down
   * - lane band, about 440 um
     - map bus registers at the bank pins, lanes, resolver and phase cap in the middle
   * - row 3
     - ``u_map_ram2``, ``u_map_ram3``, pins up
   * - band B, about 350 um
     - residual control, MBIST control, encoder, synchronizers, clock root and root gates
   * - row 4, against the core edge
     - ``u_resid_ram``, pins up, with logic beside it

The map bus is registered at the bank pins and again at the lanes, so it has a cycle to cross the band. The receiver sits at the west edge beside its pads. Placement blockages keep logic out of the channels and thin it to 40% in a 30 um band along each SRAM's pin edge beyond the halo, so that the SRAM pins and the clock trunks keep their routing room. The global placer takes the band as a density limit, while the detailed placer keeps every cell out of it. The blockages are removed once placement is done, before the detailed route, so that decap and filler fill those rows as they fill every other row gap.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by the core supply pads on all four sides. TopMetal1 straps run vertically and TopMetal2 straps horizontally over the whole core. Metal5 straps cross each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. The Metal1 rails join TopMetal1 through via stacks. TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them for over 50 um.

Static drop is linear in current, so the 2% limit at 1.25 times full-density power is 1.6% at the workload's own power. The workload prints full density with a worst-case nozzle map.

Power
-----

The workload's print window (typical corner, from the sign-off power run) sets these targets. Release 1.2's are those of the group gates; release 1.1's still bound it.

.. list-table::
   :header-rows: 1

   * - figure
     - target (release 1.2)
     - release 1.0
     - release 1.1
   * - standard-cell power at print
     - at most 48 mW
     - 86.45 mW
     - 58.39 mW
   * - clock network at print (the tree's cells and their nets)
     - not above 19.27 mW
     - 47.0 mW
     - 19.27 mW
   * - standard-cell power between sheets
     - at most 15% of print, and not above 5.28 mW
     - 7.70 mW, 8.91%
     - 5.28 mW, 9.03%

Release 1.2 also aims at a worst setup slack of at least 0.85 ns (a tenth of the period) at the slow corner in ``func`` and ``mbist``, fewer hold cells than release 1.1's 688, and a cell area below 1,087,934 um2. The area aim is release 1.1's 930,339 um2 plus the 157,595 um2 that the phase cap by the line's totals added to the synthesized netlist (the fire buffer's control, the position counts, the held starts and the two deciders). Before that change, which design review cases R2-1 and DR-2 called for, the aim was release 1.1's area itself.

Between sheets only ``clk_free`` and ``rx_clk`` run, and every other gate closes once its request falls. The idle standard-cell power must stay under 15% of the power while printing, measured on the workload's two windows. Synthesis adds no clock gates of its own. An enabled register inside a region is a flop with its output fed back through a mux, unless its group is behind a group gate (Register groups), and it costs clock power only while its region's gate, and its group's, is open.

The synthesized netlist puts its 7,450 flops and seven SRAMs on the branches below. The receiver's branch is mostly the FIFO's storage, which is clocked by ``rx_clk`` whenever that clock runs.

.. list-table:: Flops by branch
   :header-rows: 1

   * - branch
     - flops
     - SRAMs
   * - ``clk_lane``
     - 3,835
     - 
   * - ``clk_align``
     - 1,642
     - 2
   * - ``clk_config``
     - 528
     - 
   * - ``clk_payload``
     - 381
     - 
   * - ``clk_rx``
     - 313
     - 
   * - ``clk_map``
     - 280
     - 4
   * - ``clk_free``
     - 186
     - 
   * - ``clk_fire``
     - 167
     - 
   * - ``clk_resid``
     - 84
     - 1
   * - ``clk_mbist``
     - 34
     - 

Workload
~~~~~~~~

The power and throughput figures come from the bench run ``+test=workload``. It loads the worst-case nozzle map that the printer's rebuild can produce for one module: every fourth nozzle missing (positions ``n mod 4 = 0``, the densest pattern that still leaves every missing nozzle two working neighbours) and every nozzle at ``n mod 4 = 2`` weak, with ``weak_gain`` from 32 to 47 and both weights 8. It then prints two sheets of full-density lines (every drop 3), with ``MODE`` 2, ``GAIN`` 128, offsets 0, 1, 0, 3 (a sum of 4) and limits of 384, and ends with an idle gap of at least 40 us with the clock running and no packets. The bench prints the windows ``print_start_ns`` and ``print_end_ns`` (from the first tick of the first sheet to the end of the last frame) and ``idle_start_ns`` and ``idle_end_ns`` (the idle gap, starting 2 us after the last strobe).

Known limitations
-----------------

The fire buffer has no flag for a word written before the serializer read it. The lanes' start delay rules it out at every ``LANES`` from 6 to 8 (section Data flow), and the assertion in ``align_ctrl`` checks it in every simulation. The chip bench runs at 6 lanes in CI and was run at 8 lanes for this release (``runs/phase_cap_1_2.rst``).

Two faults of the first gated RTL have been corrected. The unit bench ``input_events_tb`` shows both, and it fails when either change is taken back. A second receiver overflow after a status clear was not reported, because ``rx_overflow`` stayed high until reset. It is now a train of pulses (section Clocks, Crossings). A ``LAST`` line that came too early was dropped together with its flag, so the sheet never ended and later lines were accepted. The parser now loads ``line_num`` and ``line_last`` for such a line and refuses the lines after it, and ``align_ctrl`` takes the sheet's last line from them whenever it has none yet.

The serializer pauses ``tx_clk`` low when its reads of the fire buffer fall behind inside a frame. The whole line is in the buffer before its frame starts, and the serializer's reads get 0.25 words a cycle against the 0.19 that it sends, so the chip bench does not reach this branch and coverage lists it (``fire_serializer``, ``if (stall)``).
