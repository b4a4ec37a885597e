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
