Hold cells, release 1.2
=======================

Release 1.1 signed off with 688 hold cells (the timing repair's ``hold*`` delay cells) and 853 ``sg13g2_dlygate`` cells in all, the fire port's own delay cells included. The specification asks release 1.2 for fewer than 688. The release 1.2 candidate (record run ``build/signoff/record12``, commit a34aba8) had 1,001 hold cells and 1,162 delay cells.

Where the candidate's delay cells lay
-------------------------------------

Each delay cell of the candidate's final database (``ecofix``) was followed through the delay cells and buffers after it to the first other load (an OpenROAD script run by hand on ``6_final.odb``; not committed):

.. list-table::
   :header-rows: 1

   * - first load after the cell
     - delay cells
     - cause
   * - SRAM data, address and BIST inputs (``A_DIN``, ``A_ADDR``, ``A_BIST_*``)
     - about 370, 145 of them at the residual SRAM and 95 at ``u_map_ram0``
     - three SRAMs (``u_map_ram0``, ``u_map_ram1``, ``u_resid_ram``) hung on leaves 0.8 to 1.0 ns after the SRAM clock target, where the pads that set the SRAM clocks can only add delay
   * - a flop's ``D`` pin
     - 265
     - skew between the trees of the root gates and group gates
   * - a flop's ``SCD`` pin (scan shift)
     - 225
     - chains stepped between group gates' trees at almost every flop, since they were ordered by place alone
   * - logic gates
     - about 200
     - as for ``D`` pins
   * - the fire port's pads
     - 161 (``fire_hold_*``)
     - the output pads rise about 0.8 ns slower than they fall into 8 pF, against the forwarded ``tx_clk`` and a minimum output delay of 0; ``flow/scripts/fire_hold.tcl`` adds four to six cells ahead of each pad at the fast corner

Trials at the tree stage
------------------------

Each trial below built the tree on the same placement (the ``base`` variant's ``3_place.odb`` of the candidate's netlist, 4 threads, in a separate work folder, or the record run's own tree stage at 8 threads) and counts the delay cells that the tree stage added: the timing repair after the tree (``post_cts.tcl``), the fire port's cells (``fire_hold.tcl``) and shift hold (``shift_hold.tcl``). The worst setup slack is the tree stage's own report at the slow corner on placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - repair after the tree
     - fire port
     - shift
     - total
     - worst setup (ns)
   * - A
     - the candidate's flow with each kept lockup latch moved onto its launching flop's leaf after the tree (commit 18eebde)
     - 412
     - 172
     - 180
     - 764
     - +0.93
   * - B
     - A, with the group gate copies and the lockup latch placement before the tree (commit e2827f9), and a late SRAM's clock driver fed from a net higher up its tree (``balance_macro_clocks``, commit 5d42d89)
     - 341
     - 172
     - 222
     - 735
     - +1.21
   * - C
     - B, and each root branch's scan flops stitched clock net by clock net (``scan_chains.tcl``, commit e9bbdcc)
     - 265
     - 170
     - 163
     - 598
     - +1.03

Commit e2827f9 alone, without the SRAM change, inserted 453 cells in the repair after the tree (its fire port and shift stages were not run). Trials A and B are the record run's own tree stage at 8 threads, stopped after it; trial C was first built in a separate work folder at 4 threads (the figures above) and then by the record run. The record run of release 1.2 builds trial C's tree; its final count is below.

Release 1.2 record run
----------------------

The record run (``build/signoff/record13``, commit 611f803, variant ``ecofix``, SIGNOFF PASS) built trial C's tree and ends with 554 hold cells (552 ``sg13g2_dlygate4sd3_1`` and 2 that the repair sized to ``sg13g2_buf_2``) and 711 ``sg13g2_dlygate`` cells in all, the fire port's 159 included, as ``flow/checks/clock_arrivals.py`` counts them: 428 hold cells after the tree stage, 504 after the global route and 554 after the final ECO and its fix round. The target of fewer than 688 is met. Worst hold at sign-off is +0.064 ns. On the 100 worst setup paths of func and of mbist, 5 paths carry 26 delay cells, all on the receiver's inputs from ``rx_data`` to its capture and FIFO flops (setup slack 1.24 to 1.68 ns; review finding 5, not acted on); none lies on a path within 0.29 ns of the worst (+0.950 ns). The fire port's cells were not reduced: clocking the ``tx_clk`` divider earlier would remove most of them but would move that flop out of the register clock spread, and it was not tried.
