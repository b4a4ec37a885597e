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
