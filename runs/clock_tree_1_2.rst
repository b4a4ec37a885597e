Clock tree for the group gates and the SRAM rows, release 1.2
=============================================================

Release 1.2 hangs 146 group gates below the root gates and builds each band's tree by itself. The release 1.1 tree (``runs/clock_tree_1_1.rst``) spread its register arrivals over 0.39 ns at the tree stage but 1.19 ns on the routed wires, because branch nets detoured around the SRAM rows. Every trial below was judged with ``flow/scripts/judge_tree.tcl`` at the slow corner, at the tree stage on placement parasitics and, where it got that far, on the global route with the wire capacitance scaled by 1.12 as sign-off scales it. The spread is over the 7,194 ``sys_clk`` flip-flops that sign-off's ``clock_arrivals`` measures; the receiver's 272 FIFO flops behind their group gates are on ``rx_clk`` and are balanced to that tree's own registers.

Band split on the release 1.1 netlist
-------------------------------------

The band split (``flow/scripts/band_split.tcl``) was first tried alone, on release 1.1's placed database (variant ``bandtest``, 4 threads). The tree builder at first took the repeaters of a trunk for sinks of the split net, built trees over them and left some unconnected, so that 644 registers of the lane region's band-A part had no clock arrival at all. The nets from each gate to its band buffers are now marked special while the tree is built, as the clock pad's net is, and the mark is lifted after.

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - spread (ns)
     - earliest band
     - balance buffers
     - hold cells
   * - ``bandtest`` tree stage
     - placement
     - 0.563
     - lane region, band A (644 flops), 4.19 to 4.59 ns
     - 192
     - 251
   * - ``bandtest`` global route
     - global route, capacitance x1.12
     - 0.671
     - the same part, 4.73 to 4.93 ns, against 5.0 to 5.4 ns elsewhere
     - 192
     - 251

Group gates in the tree
-----------------------

The trials were made on the group-gated netlist's placement (``base``, 8 threads), each from the same tree builder result.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 20

   * - trial
     - change
     - spread (ns)
     - balance buffers
     - hold cells
     - what it showed
   * - g1
     - group gates moved to a net of their root's tree within 400 um, or left on their leaf
     - 3.05
     - 727
     - 799
     - 69 of 146 gates found no net within reach; their registers came 0.8 to 1.3 ns late
   * - g2
     - nets above the band buffers allowed, the gate's own output among them
     - 0.63
     - 1,464
     - 903
     - the align and map root gates drove group gates directly: 1.17 ns of output slew
   * - g3
     - the gate's own output left out
     - (stopped)
     - 1,617
     - 992
     - gates hung above the band buffers needed chains of up to 2.6 ns
   * - g4
     - the tree's own nets only; a tree's leaves raised to its latest group gate
     - (stopped)
     - 1,599
     - 5
     - one late SRAM read gate raised the whole align tree by 1.5 ns
   * - g5
     - a net may be 0.15 ns late; trunk nets only where the tree has none; receiver gates balanced to the receiver; the raise capped at 0.2 ns
     - 0.49 without the receiver
     - 697
     - 460
     - three receiver gates drove far leaves from their gate output (0.79 ns of slew)
   * - g6
     - far leaves of a group gate fed from its ``u_drive`` net
     - 0.536
     - 717
     - 408
     - gate and gate-buffer output slew at most 0.246 ns; register clock slew at most 0.129 ns

Trial g6 went on to the global route. With the capacitance scaled by 1.12 its spread was 1.171 ns (4.530 to 5.701 ns), worst register clock slew 0.148 ns, and no overflow. The early part is the lane region's band-B tree (1,622 flops, 4.53 to 4.86 ns); the late parts are three group gates whose own trees spread their registers: ``resid_din[0]`` (32 flops, 5.18 to 5.70 ns), ``fw_data[1]`` (5.29 to 5.53 ns) and the serializer's beat gate (5.15 to 5.44 ns). The final ECO therefore sets the chains again on its extraction and, new in this release, pads each tree's early leaves up to its 90th percentile there (``ECO_LEAF_QUANTILE``).

Routed, final ECO and sign-off
------------------------------

The record run of the candidate (commit a34aba8, output ``build/signoff/record12``) continued g6 to the end. Each line is ``judge_tree.tcl`` at the slow corner on the extraction named, which already carries sign-off's 1.12 scaling.

.. list-table::
   :header-rows: 1

   * - database
     - extraction
     - spread over the 7,194 flops (ns)
     - latest part
     - balance buffers, leaf pads
   * - base, detailed route
     - the base ECO's (``5_4_eco_before_slow.spef``)
     - 0.908 (3.895 to 4.803)
     - ``resid_din[0]`` gate, 4.13 to 4.80 ns
     - 717, 0
   * - ``eco``, final ECO
     - the last round's (``5_9_fix_before_slow.spef``)
     - 1.050 (3.736 to 4.786)
     - ``resid_din[0]`` gate, 4.22 to 4.79 ns
     - 576, 359 more
   * - ``ecofix``, sign-off
     - sign-off's
     - 1.071 (3.728 to 4.799)
     - ``resid_din[0]`` gate, 4.21 to 4.80 ns
     - 576

The final ECO set 171 chain buffers again on its extraction, sized 24 clock buffers and padded 359 early leaves. At sign-off every tree's own spread is at most 0.33 ns, but for the ``resid_din[0]`` group's (0.59 ns). Four flops behind the ``resid_din[0]`` group gate (``resid_din[17]``, ``[24]``, ``[26]``, ``[29]``) stay 0.49 ns after the rest; without them the flops lie within 3.728 to 4.310 ns (0.58 ns). Sign-off's own check ``clock_arrivals`` also counts the 11 lockup latches of the scan chains, which hang on their band buffer's net with no tree below it and come as early as 2.307 ns, so it reads 2.492 ns. Gate and gate-buffer output slew stayed at most 0.170 ns and register clock slew at most 0.144 ns.

Sign-off's ``electrical`` check found three clock nets over the fanout limit of 8: the fire band's tree, whose root buffer the tree builder made drive its 32 leaves directly (``Path depth 2 - 2`` in its report), and two receiver group gates' ``u_drive`` nets, onto which far registers were moved by a count that left the leaf buffers out (13 and 11 loads). ``split_clock_fanout`` now splits such nets after the tree and in every ECO round; on the candidate's final database it found exactly these three nets. It has not yet been through a flow run.

With the hold repair's setup margin, no delay cell lies on the 100 worst setup paths of any mode (``flow/checks/hold_on_setup.py``: func and mbist +0.938 to +1.261 ns, shift +2.500 to +2.837 ns), where release 1.1 had 112 on 25 of the func paths, five of them on its worst path. The candidate has 1,001 hold cells (1,162 ``sg13g2_dlygate`` cells), against 688 (853) at release 1.1.

Release 1.2: latches, group gate copies, SRAM clocks and chain order
--------------------------------------------------------------------

The candidate's record showed three causes in the tree, and the release 1.2 record run (``build/signoff/record13``) carries a fix for each, with a fourth change for the hold cells (``runs/hold_cells_1_2.rst``):

1. The lockup latches of the scan chains hung on band trunk nets, which get no tree, up to 1.5 ns ahead of every flop. The scan stage put each latch beside the flop that it feeds, which often lies in another band than the flop whose clock it shares, and the tree builder then stretched that flop's tree across an SRAM row to reach it: the ``resid_din[0]`` group's tree had its root 430 um above its gate, and its four late flops were the latest of the chip. Each latch now moves beside its launching flop before the tree (``place_lockup_latches``) and is clocked from that flop's own leaf after it (``settle_lockup_latches``), with its output wire buffered.
2. Five groups had registers on both sides of an SRAM row (the two line-word data halves with 12 of 32 flops across, the fire and beat registers with 9 of 24, one line-settings group with 4 of 26). Each gets a copy of its gate and buffer in the other band before the tree (``clone_group_bands`` in ``flow/scripts/band_split.tcl``), which the root gates' band split then hangs on that band's own net. On the tree stage of the same placement the ``resid_din[0]`` group's spread fell from 0.358 to 0.017 ns. Sign-off's ``equiv``, ``rtl`` and ``structure`` checks passed on that tree stage's database (``signoff run ... --only equiv,structure,rtl``, variant ``cgtest``), before the record run.
3. Three SRAMs (``u_map_ram0``, ``u_map_ram1``, ``u_resid_ram``) hung on leaves 0.8 to 1.0 ns after their clock target, which the SRAM clock pads cannot mend. Their drivers are now fed from a net higher up the tree (``balance_macro_clocks``): the residual SRAM's clock came from 4.065 to 3.326 ns against its 3.251 ns target, the two map SRAMs from about 4.2 to 3.78 ns.
4. The scan flops of each root branch are stitched clock net by clock net.

.. list-table:: Release 1.2 record run, slow corner (``judge_tree.tcl``)
   :header-rows: 1

   * - database
     - parasitics
     - spread over the 7,194 flops (ns)
     - latest part
     - worst register clock slew
     - hold cells
   * - tree stage (``4_cts.odb``)
     - placement
     - 0.759 (4.049 to 4.809)
     - the map region's band B tree and its ``u_map_ram3`` read-data gates, 4.60 to 4.81 ns
     - 0.134 ns
     - 428
   * - global route (``5_1_grt.odb``)
     - global route, capacitance x1.12
     - 0.730 (4.546 to 5.276)
     - the ``u_map_ram3`` and ``u_resid_ram`` read-data gates ``g_dout[3]``, 5.18 to 5.28 ns, whose gates drive their buffers with 0.33 ns of slew
     - 0.152 ns (8 pins over 0.15 ns)
     - 504
   * - detailed route (``5_3_fillcell.odb``)
     - the base ECO's extraction (``5_4_eco_before_slow.spef``)
     - 0.603 (4.109 to 4.712)
     - the line-word half copies in band B and ``u_resid_ram``'s ``g_dout[3]``, 4.68 to 4.71 ns
     - 0.142 ns
     - 504
   * - final ECO (``ecofix/5_9_final_in.odb``)
     - its own extraction (``5_9_fix_before_slow.spef``)
     - 0.362 (3.778 to 4.140)
     - the lane region's band A tree, to 4.140 ns
     - 0.139 ns
     - 554

The global route had no overflow and no setup violation (worst +0.63 ns on the scaled global-route parasitics, which read about 0.6 ns worse than the extraction), so the run went on to the detailed route. The candidate's tree had spread 1.171 ns on its global route, 0.908 ns routed and 1.050 ns after its final ECO. The final ECO set the chains again (573 balance buffers) and padded 444 early leaves to each tree's 90th percentile; every band then spread by 0.29 to 0.33 ns, and the gate and gate-buffer output slew was at most 0.202 ns.

At sign-off (``build/signoff/record13``, SIGNOFF PASS) the own check ``clock_arrivals`` reads 0.365 ns over the ``sys_clk`` register clock pins at the slow corner, lockup latches included, against the specification's 0.5 ns, and sign-off's ``clocks`` and ``electrical`` checks pass (clock slew, fanout). The SRAM clocks come at most 1.140 ns before the registers' median (limit 1.5 ns) and none after the latest register.
