Scan chains after placement
===========================

You build the chains with ``make scan``. The stage reads the legalized placement of commit d4a7221 (``LANES`` = 6, 7,242 scan flops) and writes ``3_6_scan.odb``, which the clock tree stage reads as ``3_place.odb``. The chain order goes to ``3_6_scan_chains.tsv`` beside the databases for the scan-shift simulation.

.. list-table::
   :header-rows: 1

   * - chain
     - from
     - to
     - flops
     - lockup latches
   * - 0
     - ``rx_data[0]``
     - ``fire_data[0]``
     - 906
     - 2
   * - 1
     - ``rx_data[1]``
     - ``fire_data[1]``
     - 906
     - 0
   * - 2 to 3, 5 to 7
     - ``rx_data[i]``
     - ``fire_data[i]``
     - 905 each
     - 0
   * - 4
     - ``rx_data[4]``
     - ``fire_data[4]``
     - 905
     - 3

The flops fall into six clock branches before the tree: the ungated root (2,764), ``clk_lane`` (3,637), ``clk_rx`` (313), ``clk_map`` (278), ``clk_fire`` (167) and ``clk_resid`` (83). The receiver's branch comes first in the order and the ungated root last, so a chain changes branch at most three times, and the five changes carry a lockup latch each.

Two problems
------------

The first run stopped at the ``tx_clk`` divider, whose output net is dont_touch so that the resizer leaves it alone.

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_core.u_clock_reset.tx_q

The script now lifts the mark while it connects the next scan input and sets it again.

The second run finished, but ``repair_design`` left the scan enable as it was.

.. code-block:: text

   [INFO RSZ-0035] Found 65 fanout violations.
   [INFO RSZ-0038] Inserted 71 buffers in 71 nets.

The 65 were flop outputs that the chain had taken to 9 loads. The enable, with 7,242 loads, was not among them, because every mode holds it constant (0 in func and mbist, 1 in shift) and the resizer skips constant nets. The script now builds the enable tree itself: one ``sg13g2_buf_2`` for each run of 8 SE pins in chain order, and ``sg13g2_buf_4`` above them, 8 to a net. The select of the eight scan-out muxes is buffered once for the same reason.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - now
   * - enable fanout
     - 7,242
     - 8 at most (906, 114, 15 and 2 buffers)
   * - nets over a fanout of 8 after the stage
     - not counted
     - 6 (the clock roots, which the tree stage buffers)
   * - spare groups
     - 60, every cell within 184 um
     - the same

Not checked
-----------

No simulation has shifted a pattern through the chains yet. Sign-off does not trace chains, so the order file is what a shift test must use. The lockup latches were added at every change of branch, without a timing case for each.
