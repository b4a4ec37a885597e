Die and core size
=================

The die was first set to 2,450 um square with a 1,750 um core, the figures of the specification's Floorplan. Global placement of the real design (RTL of commit 6bc23bd) then reported 61% utilization, because the standard cells come out larger than the 0.6 mm2 that the specification assumed.

.. code-block:: text

   Design area 1875382 um^2 61% utilization.
   [INFO GPL-1002] Placed Cell Area            875916.7838

Cell area
---------

Synthesis gives 50,314 cells. The floorplan step removes 11,540 ABC buffers and swaps all 7,653 flops for scan flops, which adds about 15 um2 each. After timing-driven global placement the core holds 47,799 cells in 0.825 mm2. The seven SRAMs take 7 x 784.48 x 191.34 um, 1.051 mm2.

Derivation
----------

For 52% utilization the core needs (0.825 + 1.051) / 0.52 = 3.61 mm2, so 1,900 um square. The pad ring sets the distance from the die edge to the core. The bond pads and the seal ring take 140 um, the pad cells 180 um, and the supply ring with its offset about 20 um, so you keep 350 um on each side. The die is therefore 1,900 + 2 x 350 = 2,600 um. The north side, the longest, then has 1,960 um for 1,760 um of pad cells.

.. list-table::
   :header-rows: 1

   * - setting
     - first run
     - now
   * - ``DIE_SIDE``
     - 2450
     - 2600
   * - ``CORE_WIDTH``, ``CORE_HEIGHT``
     - 1750
     - 1900
   * - utilization after global placement
     - 61%
     - 51.9%
   * - band A, lane band, band B
     - 301, 382, 301 um
     - 347, 441, 347 um

The core is centred and snapped to the 0.48 um sites and 3.78 um rows in ``flow/config.mk``. The bands share the height that the four SRAM rows leave in the proportions 260 : 330 : 260 of the specification.

If the RTL grows or shrinks, change ``CORE_WIDTH`` and ``CORE_HEIGHT`` and keep ``DIE_SIDE`` 700 um larger. The floorplan check fails outside 47% to 57% (``UTILIZATION_RANGE``).
