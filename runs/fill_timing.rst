Timing with the metal fill
==========================

Release 1.0 was timed without its metal fill. The final database (``6_final.odb`` of variant eco3fix) holds no fill, the GDS step adds it to the stream with ``fill_tiles.py`` and the kit's filler, and sign-off extracts the database. This run measured what the fill does to the timing of release 1.0 and adds ``fill_timing.py``, which times every mode and corner with the fill extracted.

Fill in the database
--------------------

OpenRCX passes over fill objects (dbFill) in the database. It does count the shapes of a special net, as ground. Copies of the release database were extracted with the commands of sign-off's extraction (via resistances, the kit's OpenRCX rules, nominal capacitance), first with the output of ``density_fill -rules`` and the platform's fill rules, then with the metal fill of the release GDS.

.. list-table::
   :header-rows: 1

   * - fill
     - rectangles
     - held as
     - total capacitance (pF)
     - change
   * - none
     - 0
     -
     - 563.932
     -
   * - ``density_fill``
     - 243,339
     - dbFill
     - 563.932
     - none, SPEF identical
   * - ``density_fill``
     - 243,339
     - grounded special net
     - 589.295
     - +4.50%
   * - release 1.0 GDS, Metal1 to TopMetal2
     - 695,252
     - dbFill
     - 563.932
     - none, SPEF identical
   * - release 1.0 GDS, Metal1 to TopMetal2
     - 695,252
     - grounded special net
     - 603.668
     - +7.05%

The extraction without fill matches sign-off's SPEF line for line apart from the date and the ``*C_UNIT`` line, which sign-off sets to its corner scale. With the GDS fill the median net gains 5.0% and the 99th percentile 24%. The largest gains are on the scan enable nets.

.. list-table::
   :header-rows: 1

   * - net
     - no fill (fF)
     - ``density_fill`` as a net (fF)
     - GDS fill as a net (fF)
   * - ``clknet_4_7_0_u_core.clk_rx``
     - 398.01
     - 415.87
     - 424.05
   * - ``scan_enable_0_898``
     - 528.94
     - 613.35
     - 605.00
   * - ``u_core.u_packet_parser.head0[4]``
     - 30.13
     - 31.18
     - 33.61
   * - ``u_core.u_align_ctrl.slot_tag[14]``
     - 14.08
     - 14.23
     - 14.65
   * - ``_08696_``
     - 2.41
     - 2.55
     - 2.95

A special net cannot take the fill to sign-off, though. The platform's stream map writes special-net shapes as drawn metal (datatype 0) and fill objects as filler (datatype 22). A fill net would therefore reach the GDS as drawn wiring of a net that the netlist does not have, judged by the drawn-metal rules instead of the fill rules. This follows from the map and was not run through sign-off's drc and routing checks.

``density_fill`` alone also misses the kit's density rules. Its rectangles were added as filler to the unfilled stream of release 1.0 (``6_1_merged.gds``) and run through the kit's density deck, which took 835 s and gave 40 markers.

.. list-table::
   :header-rows: 1

   * - layer
     - ``density_fill``
     - release 1.0
     - rule
   * - Activ
     - 31.82%
     - 36.32%
     - AFil.g, at least 35%
   * - GatPoly
     - 12.30%
     - 17.64%
     - GFil.g, at least 15%
   * - Metal1
     - 31.20%
     - 41.78%
     - M1.j, at least 35%
   * - Metal2
     - 22.49%, 32 windows under 25%
     - 38.19%
     - M2.j, M2Fil.h
   * - Metal3
     - 40.03%, 4 windows under 25%
     - 45.37%
     - M3Fil.h
   * - Metal4, Metal5
     - 42.37%, 42.32%
     - 46.50%, 44.30%
     - met
   * - TopMetal1, TopMetal2
     - 47.35%, 42.84%
     - 47.83%, 40.38%
     - met

``density_fill`` draws no Activ or GatPoly, so the first two rows are expected. The check mode of ``fill_tiles.py`` found the same 40 misses in 46 s.

Because fill objects are not extracted and a fill net would change the stream, the database route is not taken. The fill stays in the GDS step, and the project times its own extraction with the fill.

Timing with the fill
--------------------

``fill_timing.py`` runs from the project root. It reads the metal filler shapes of the filled GDS (``fill_shapes.py``), adds them to the database in memory as the grounded special net ``FILL_GROUND`` and extracts with sign-off's commands (``fill_extract.tcl``). The SPEF then gets sign-off's corner scales on its ``*C_UNIT`` line (1.12 slow, 1.0 typ, 0.88 fast), and ``fill_timing.tcl`` times each mode (func, shift, mbist) at each corner in a session of its own, four sessions at a time on one core each. With ``--compare`` it also extracts and times the database without fill and compares the slack of every endpoint. Grounded fill is the conservative view for setup, because floating fill in series couples a wire less.

The check prints ``CHECK fill_timing PASS`` or ``FAIL`` with the worst slack. It fails on a negative setup or hold slack in any mode and corner, and it cannot pass when a tool fails or runs out of time, a session does not report every figure, a line cannot be parsed, the GDS has no fill on a metal, or more than 5% of the drivers lack parasitics.

To time release 1.0 with and without the fill, you run:

.. code-block:: text

   python3 flow/scripts/fill_timing.py --compare --jobs 4 --views build/flow/views \
     --db build/flow/results/ihp-sg13g2/chinook/eco3fix/6_final.odb \
     --gds build/flow/results/ihp-sg13g2/chinook/eco3fix/6_final.gds --out OUT

The run took 163 s. Reading the GDS took 14 s, the extraction 52 s with the fill and 13 s without, and each of the 18 sessions 16 to 22 s. A repeat run after the last edit to ``fill_timing.tcl`` took 206 s and gave the same figures. The figures without fill are sign-off's own to the last digit printed (func setup 1.134 ns at slow, hold 0.038 ns at fast).

.. code-block:: text

   fill_timing:   163 s    func   slow  setup   1.134 ->   1.122 (loss 0.373, gain 0.130)  hold   0.084 ->   0.087 (loss 0.147, gain 0.172)
   fill_timing:   163 s    func   fast  setup   3.242 ->   3.217 (loss 0.120, gain 0.042)  hold   0.038 ->   0.044 (loss 0.048, gain 0.058)
   CHECK fill_timing PASS 0.0435 0

.. list-table:: Worst slack in ns, without and with the fill
   :header-rows: 1

   * - mode
     - corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - func, mbist
     - slow
     - 1.134
     - 1.122
     - 0.084
     - 0.087
   * - func, mbist
     - typ
     - 2.853
     - 2.816
     - 0.059
     - 0.069
   * - func, mbist
     - fast
     - 3.242
     - 3.217
     - 0.038
     - 0.044
   * - shift
     - slow
     - 2.713
     - 2.477
     - 0.084
     - 0.087
   * - shift
     - typ
     - 4.962
     - 4.828
     - 0.059
     - 0.069
   * - shift
     - fast
     - 6.250
     - 6.185
     - 0.038
     - 0.043

Release 1.0 passes with the fill. The worst setup path (``u_map_ram2`` A_DOUT[40] to its flop) loses 12 ps, and the worst hold slack at the fast corner rises by 6 ps, because the fill slows the data more than the clock on that path.

Margin for the repair stages
----------------------------

The worst paths hide what the fill takes from others. Endpoint by endpoint, the largest losses over all three modes are these.

.. list-table::
   :header-rows: 1

   * - corner
     - largest setup loss (ns)
     - largest hold loss (ns)
   * - slow
     - 0.373
     - 0.147
   * - typ
     - 0.205
     - 0.085
   * - fast
     - 0.120
     - 0.048

The largest setup loss is on bits 50, 53 and 59 of ``u_line_engine.line_limit`` (2.68 to 2.31 ns at slow in func), and the largest hold loss on ``u_fire_serializer.beat_data[5]/SCD``, which has over 4 ns of hold slack. Near the worst slack the losses are small. Func endpoints within 0.5 ns of the worst setup slack lose at most 23 ps at slow, and those within 0.2 ns of the worst hold slack at most 28 ps at fast. In shift mode, setup endpoints within 0.5 ns of the worst lose up to 0.272 ns at slow.

The ECO stages repair on extraction without fill, so they must keep the fill's loss as margin. You should set a setup margin of 0.4 ns at the slow corner (``ECO_SETUP_MARGIN`` is 0.1 now) and a hold margin of 0.15 ns (``HOLD_SLACK_MARGIN`` is 0.05 now, which covers the fast corner's 0.048 ns by 2 ps and not the slow corner's 0.147 ns). On release 1.0 this costs nothing, since every slack above is already larger, but a tighter layout would be repaired further.

Bad inputs
----------

Each of these runs failed as it should.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the unfilled stream ``6_1_merged.gds`` as ``--gds``
     - ``no fill on Metal1, ... TopMetal2``, ``CHECK fill_timing FAIL n/a``
   * - an empty folder as ``--views``
     - the func fast session exits with 1, ``CHECK fill_timing FAIL n/a``
   * - ``sys_clk_period`` set to 6.0 in a copy of the func SDC
     - func slow setup -1.817 ns, ``CHECK fill_timing FAIL -1.8171``
   * - a fill shapes file cut after 1000 lines, read by ``fill_extract.tcl``
     - ``ends without its END line``, exit 1 and no SPEF

Not covered
-----------

- The Activ and GatPoly fill is left out, because the database's technology has no routing layer for them.
- Floating fill was not extracted. Hold was therefore timed with no fill (sign-off) and with grounded fill (here), which bound it from both sides only approximately.
- Sign-off still times the extraction without fill, and its timing check is unchanged. ``fill_timing.py`` runs beside it.
- Clock arrivals, port skew, power and IR drop were not measured again with the fill.
- The margins come from this one layout. The fill density target is the same on every run, so they should carry over to the next, which ``fill_timing.py --compare`` will show.
