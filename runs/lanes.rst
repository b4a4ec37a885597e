Cell count for 6, 7 and 8 lanes
===============================

You run ``make lanes``. It writes a copy of the package for each lane count under ``build/lanes/``, synthesizes the unchanged RTL of commit 6bc23bd with it (variants ``lanes6``, ``lanes7``, ``lanes8``) and prints the table below with ``flow/scripts/lane_counts.py``. The counts are of standard cells, pads and SRAMs aside, at the first synthesis (ABC's area script, before buffer removal and scan). Areas use the cells' Liberty areas.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cells without buffers
     - buffers
     - area (um2)
     - area without buffers (um2)
     - flops
   * - 6
     - 50,649
     - 38,714
     - 11,935
     - 728,463
     - 630,362
     - 7,241
   * - 7
     - 94,237
     - 45,460
     - 48,777
     - 1,159,696
     - 708,297
     - 7,681
   * - 8
     - 50,314
     - 38,772
     - 11,542
     - 742,084
     - 646,788
     - 7,653

Eight lanes cost 0.2% more cells than six, without buffers, and 2.6% more area. Seven lanes are the outlier. Their logic grows by 17% without buffers, and ABC adds four times as many buffers. The cause was not traced, since synthesis is flat. Only the eight-lane design was placed.
