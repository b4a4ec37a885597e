Floorplan check on a spoiled database
=====================================

``flow/scripts/check_floorplan.tcl`` reads a placed database and the plain settings of ``flow/config.mk``, prints one line for each check and ends with ``N passed, M failed``. It exits with 1 when anything fails. You run it with ``make check_floorplan``, which reads ``3_place.odb``. The halo test needs legal cell positions, because global placement still lets about a tenth of the cell area overlap (cells sat on top of the SRAMs in ``3_3_place_gp.odb``).

On the placement of the real design it passed all 12 checks.

.. code-block:: text

   ok:   utilization 51.9% (range 47 to 57%)
   ok:   align_ram0 R0 pins down at (475.200, 2061.540)
   ...
   ok:   resid_ram  MX pins up   at (1339.680, 351.540)
   ok:   hard blockages are clear of cells
   ok:   77 pads on the sides of the pad table
   ok:   signals limited to Metal2 .. Metal5
   ok:   7653 scan flops, no plain flop
   check_floorplan: 12 passed, 0 failed

To see it fail, ``build/check_bad/make_bad.tcl`` copied that database with four faults. It turned ``u_map_ram2`` from MX to R0, moved cell ``_54169_`` 5 um below the pin edge of ``u_align_ram0``, added an unconnected ``sg13g2_dfrbpq_1`` and moved the ``rx_clk`` pad to the east edge. The check ran with ``MAX_ROUTING_LAYER=TopMetal1`` in the environment as a fifth fault. It failed on each of them and exited with 1.

.. code-block:: text

   FAIL: _54169_ sits in the halo of align_ram0
   FAIL: map_ram2 is R0, expected MX
   FAIL: _42825_ sits in the halo of map_ram2
   FAIL: 4063 more cells sit in the halo of map_ram2
   FAIL: _54169_ sits in the blockage at (465.2, 2051.54)
   FAIL: pad u_pad_rx_clk is on the east side, the table puts it west
   FAIL: MAX_ROUTING_LAYER is TopMetal1, signals must stay on Metal1 to Metal5
   FAIL: MAX_ROUTING_LAYER is TopMetal1, expected Metal5
   FAIL: 1 plain flops left, first spoiled_flop
   check_floorplan: 8 passed, 11 failed

The flip also moved the macro, since ``setOrient`` turns it about its origin, which is why thousands of cells then sat in its halo. The pin-edge test (pins facing the logic) was not seen to fail on its own, because the moved macro failed the orientation test first.

Supply and macro check
----------------------

``flow/scripts/check_supply.tcl`` joins the CI checks of the placed database. It applies the database's own connection rules, then fails on any supply pin that is on no net or on a net of the wrong kind, on a supply grid that is not in one piece (``check_power_grid``), and on a macro that is not fixed, lies outside the core, or overlaps another. On the 6-lane placement (variant ``trial``) it read 96,259 supply pins and 7 macros and passed. Without its ``global_connect`` it reported 7,222 open pins: the placer's repair buffers get their supplies only at the flow's next ``global_connect``, which is why the check applies the rules first.

It was seen to fail on a spoiled copy made by ``tests/checks/spoil_supply.tcl``, which drops the connection rules, opens ``u_map_ram0``'s ``VDD!`` and moves that SRAM onto ``u_map_ram1``. The check exited 1 with 7,224 misses, among them:

.. code-block:: text

   miss: u_core.u_map_ram0.u_macro/VDD! is on no net
   miss: u_core.u_map_ram0.u_macro overlaps u_core.u_map_ram1.u_macro
   check_supply: 7224 failed
