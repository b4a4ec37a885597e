Clock tree and power recovery for release 1.1
==============================================

Release 1.0 spent 47.0 mW of its 86.45 mW of standard-cell power at print in the clock network, and its register clock arrivals spread over 0.731 ns against the 0.5 ns budget. The tree builder had chosen ``sg13g2_buf_16`` for every level (1,825 cells), added 983 dummy loads for balance, and hung a few registers on branch nets one level early. The balance delay stood ahead of the root gates on the part of the tree that runs between sheets, and 64 buffers for far registers were added after routing, which moved the spread from 0.641 to 0.731 ns. The power split of release 1.0 is in ``runs/power_release_1_0.rst``.

The tree was rebuilt by the plan in Chinook-NCS specification, section Clock tree. Each idea was judged at the clock tree stage of the same placement (the base variant's ``3_place.odb``) with ``flow/scripts/judge_tree.tcl``, which reads the stage's database with placement parasitics and reports the register clock arrivals by root gate at the slow corner, the worst register clock slew, the tree's cells and, with the release's activity annotation, the power at the typical corner. The same script read release 1.0's own clock tree stage as 46.7 mW of clock power, against 47.0 mW in its sign-off run, so its power figures can be compared with sign-off's.

Trials at the clock tree stage
------------------------------

Every trial after the first has no dummy loads and its balance chains behind the root gates. The spread is over the 7,194 gated ``sys_clk`` registers; the hold cells are those that the repair after the tree added.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spread (ns)
     - register clock slew over 150 ps
     - clock power (mW)
     - hold cells
     - setup WNS (ns)
   * - release 1.0
     - ``sg13g2_buf_16`` throughout, 983 dummy loads, chains ahead of the gates
     - 0.569
     - 33 pins, worst 0.776 ns
     - 46.7
     - 265
     - +1.12
   * - t1
     - leaves ``sg13g2_buf_4``, branches ``sg13g2_buf_8``, root ``sg13g2_buf_16``, cluster 50 um
     - 0.612
     - 28 pins, worst 0.851 ns
     - 21.0
     - 139
     - +1.10
   * - t3
     - t1 and every leaf padded towards the 90th percentile of all leaves, recomputed each round
     - 0.937
     - 15 pins
     - 27.5 (pads 6.7)
     - 125
     - 0.00
   * - t7
     - branches ``sg13g2_buf_4``, root ``sg13g2_buf_8``, cluster 100 um; far registers moved or given repeater-fed leaves; branch-net registers lifted; leaves padded to their gate's median
     - 0.587
     - 7 pins, worst 0.680 ns
     - 17.2
     - 199
     - +0.55
   * - t9
     - t7, leaves padded to their gate's 85th percentile, gates balanced by the middle of their range and again after legalization
     - 0.369
     - 7 pins
     - 18.2 (pads 1.28)
     - 180
     - +0.55
   * - t10
     - t9 and a ``sg13g2_buf_16`` driver for each SRAM, padded to 1.1 ns ahead of the leaves' median
     - 0.369
     - 7 lockup latches, worst 0.555 ns
     - 18.5
     - 187
     - +1.27
   * - t11
     - t10, branch-net registers grouped by place and fed through repeaters where far
     - 0.343
     - none, worst 0.119 ns
     - 20.0 (pads 2.44)
     - 188
     - +1.38
   * - t12
     - t11 with ``sg13g2_buf_1`` pads to the 80th percentile
     - 0.389
     - none, worst 0.119 ns
     - 18.7 (pads 1.22)
     - 200
     - +1.17

The smaller cells took the clock power from 46.7 to 21.0 mW (t1). Changing the branch and root cells and the cluster size to 100 um took it to 17.2 mW (t7) with 1,480 tree cells instead of 1,825. ``-balance_levels`` changed nothing on this tree and was left out.

The spread needed work on the leaves. In t1 the earliest registers were those that the tree builder hung on branch nets, a level early (34 in the lanes, 17 in the align region), and the latest were far registers beside their pads, up to 1.1 mm from their leaf with up to 0.85 ns of slew. The tree builder clusters sinks only on nets with a few hundred of them, so the free, fire and MBIST nets got leaves that reach across the die. Padding every leaf towards a target that moved with the pads (t3) cost 6.7 mW and made the spread worse, since the late far leaves stayed. The steps kept are:

- Registers on branch nets get leaves of their own, grouped within 100 um, fed through ``sg13g2_buf_8`` repeaters every 300 um where they lie more than 150 um from the branch's driver (t11). This also mended the lockup latches on the receiver's tree, which are placed with their chains and were up to 1.07 mm from their leaf.
- A register more than 150 um from its leaf moves to the nearest leaf of its own gate with a free load, or its group gets a leaf fed through repeaters from a net as many levels up as the wire needs repeaters.
- Within each gate's tree, leaves more than 0.08 ns early against the tree's 80th percentile get ``sg13g2_buf_1`` pads. The target is fixed in the first round, so only the early tail is padded.
- The gates are balanced by the middle of their range (first to 99th percentile) rather than the mean, since a tree with a late tail was otherwise set too late, and again after the chains are legalized, which had moved one tree by 0.25 ns.

The pads cost 1.22 mW for 743 cells. ``sg13g2_buf_2`` pads to the 85th percentile (t11) cost twice that for 0.05 ns less spread.

The SRAMs' clocks were padded to the leaves' median less 1.1 ns in the first attempt, before the gate chains were built, which left the align SRAMs 1.8 ns early once the chains were added. The step now runs after the balance, and each SRAM has a ``sg13g2_buf_16`` of its own beside its clock pins, since one leaf buffer had driven two SRAMs up to a millimetre apart with 0.34 ns of slew.

On the routed chip
------------------

The flow with t12's tree ran to the routed database of the base variant. On its extraction (``6_final.spef``, nominal capacitance, slow Liberty, ``judge_tree.tcl``) the registers spread over 1.192 ns (4.447 to 5.640 ns), against 0.389 ns at the clock tree stage. The late leaves sit below branch nets that the placement estimate had seen as short: the routes detour around the SRAM rows, and ``sg13g2_buf_4`` branch buffers drove them with up to 0.62 ns of slew at the next level. The align gate itself, an ``sg13g2_slgcp_1`` with no balance chain behind it (its tree was the latest), drove its root buffers with 0.70 ns of slew. This is the cost of the smaller branch cells: with ``sg13g2_buf_16`` throughout, release 1.0 had moved only from 0.569 to 0.641 ns.

.. code-block:: text

   clkbuf_leaf_225_u_core.clk_align_regs  sg13g2_buf_4  in_arr 5.556 in_slew 0.623
   clkbuf_6_48_0_u_core.clk_align_regs    sg13g2_buf_4  in_arr 4.922 in_slew 0.124
   clkbuf_4_12_0_u_core.clk_align_regs    sg13g2_buf_4  in_arr 4.653 in_slew 0.134
   clkbuf_3_6_1_u_core.clk_align_regs     sg13g2_buf_4  in_arr 4.251 in_slew 0.473
   clkbuf_3_6_0_u_core.clk_align_regs     sg13g2_buf_4  in_arr 3.798 in_slew 0.075
   clkbuf_2_3_1_u_core.clk_align_regs     sg13g2_buf_4  in_arr 3.478 in_slew 0.409

The final ECO is the round after routing that may change the clock. It now sizes up, on its extraction, every clock buffer whose loads see more than 0.2 ns of slew, and puts an ``sg13g2_buf_8`` behind a root gate whose output is that slow, before it sets the gate chains again.

.. list-table::
   :header-rows: 1

   * - round
     - clock edits after routing
     - spread on its extraction (ns)
     - clock power (mW)
   * - base, final
     - none
     - 1.192
     - 19.6
   * - ``eco``, final ECO
     - 54 clock buffers sized up, the align gate buffered, chains set again (32 buffers out)
     - 0.691
     - 19.7
   * - ``ecofix``, last round (the release)
     - none
     - 0.772 (1.12 times the nominal capacitance)
     - 19.7
   * - ``eco2``, final ECO, a trial
     - sizing repeated until no clock net is over 0.2 ns (79 buffers), the align gate buffered, 240 ``sg13g2_buf_1`` pads on leaves more than 0.1 ns before their gate's 70th percentile (at most three a leaf), chains set again
     - 0.530 (1.12 times the nominal capacitance)
     - 20.4

The spread figures in this table are from ``judge_tree.tcl`` on each round's own extraction at the slow corner, on the gated registers. The ``eco`` and base rows use the nominal capacitance, and the last two rows scale it by 1.12 as sign-off does at the slow corner, which widens the spread by about 0.08 ns. The sign-off figure of the release is in the README.

The ``eco2`` trial came nearest the budget, but it was not taken into the release. Its standard cells came to 59.6 mW at print on the same estimate that gives the release 58.95 mW, within 0.4 mW of the 60 mW target, and it had not been through its last repair round when the release's sign-off run had to start. It was run from a version of ``flow/scripts/eco_edits.tcl`` that is not committed. The released flow keeps the single sizing pass at 0.2 ns and no pads after routing.

Three attempts at the spread
----------------------------

1. At the clock tree stage: leaves for far and branch-net registers, pads on early leaves, and the gates balanced by the middle of their range (t7 to t12). It met the budget on the placement estimate (0.389 ns) and lost it on the routed wires (1.192 ns), because the smaller branch cells are slowed by routes that the estimate does not see.
2. In the final ECO: clock drivers sized on the extraction and the slow root gate buffered (``eco``): 0.691 ns on its extraction, and 0.772 ns on the last round's with sign-off's slow scaling.
3. In the final ECO, trial ``eco2``: sizing repeated and early leaves padded on the extraction: 0.530 ns, for 0.7 mW more clock power.

What limits the spread is the align region's tree, whose late leaves hang on branch nets of up to 650 um that detour around the SRAM rows. Stronger branch cells at the tree stage (t1, ``sg13g2_buf_8``) would hold those edges, for about 3 mW more clock power, which the 60 mW target does not leave. Gates on groups of registers that load rarely (``runs/power_release_1_0.rst``) would free that power, and they are the next step.
