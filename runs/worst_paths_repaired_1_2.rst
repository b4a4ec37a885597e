Worst paths of the repaired release 1.2 record run
==================================================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/record15`` (signoff 1.6d, verdict PASS). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/record15 runs/worst_paths_repaired_1_2.rst --title 'Worst paths of the repaired release 1.2 record run'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - corner
     - slack, ns
     - startpoint
     - endpoint
   * - func
     - setup
     - slow_1p08V_125C
     - 0.8696
     - ``scan_lockup_8``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.0661
     - ``scan_lockup_8``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0664
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_``
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.1157
     - ``u_core.u_packet_parser.lw_data[24]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.2974
     - ``rst_n``
     - ``u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.7080
     - ``rst_n``
     - ``u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0664
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_``
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.1158
     - ``u_core.u_packet_parser.lw_data[24]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 0.8696
     - ``scan_lockup_8``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.0661
     - ``scan_lockup_8``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0664
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_``
     - ``u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.1157
     - ``u_core.u_packet_parser.lw_data[24]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_8 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [23 clock network lines]
                       0.0341    0.0008    8.7775 v scan_lockup_8/GATE_N (sg13g2_dllrq_1)
        1   48.3299    0.3126    0.5754    9.3529 ^ scan_lockup_8/Q (sg13g2_dllrq_1)
        1   50.6655    0.0692    0.2555    9.6084 ^ wire17650/X (sg13g2_buf_8)
        1   50.1170    0.0583    0.1561    9.7645 ^ wire15819/X (sg13g2_buf_8)
        1   58.3055    0.0645    0.1514    9.9159 ^ wire15818/X (sg13g2_buf_8)
        1   53.6338    0.0611    0.1552   10.0711 ^ wire15817/X (sg13g2_buf_8)
        1   44.4535    0.0540    0.1474   10.2185 ^ wire16669/X (sg13g2_buf_8)
        1   40.5907    0.0510    0.1392   10.3577 ^ wire16668/X (sg13g2_buf_8)
        1   55.0330    0.0619    0.1440   10.5017 ^ wire17576/X (sg13g2_buf_8)
        1   46.5132    0.0555    0.1518   10.6535 ^ wire15816/X (sg13g2_buf_8)
                       0.0567    0.0065   10.6600 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                          10.6600   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0407    0.0012   11.9683 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.7183   clock uncertainty
                                 0.1380   11.8563   clock reconvergence pessimism
                                -0.3267   11.5296   library setup time
                                          11.5296   data required time
                                           0.8696   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_8 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [23 clock network lines]
                       0.0219    0.0009    7.0731 v scan_lockup_8/GATE_N (sg13g2_dllrq_1)
        1   44.5745    0.1877    0.3531    7.4262 ^ scan_lockup_8/Q (sg13g2_dllrq_1)
        1   46.6598    0.0420    0.1518    7.5780 ^ wire17650/X (sg13g2_buf_8)
        1   46.1700    0.0358    0.0958    7.6738 ^ wire15819/X (sg13g2_buf_8)
        1   53.4812    0.0393    0.0927    7.7665 ^ wire15818/X (sg13g2_buf_8)
        1   49.3100    0.0373    0.0955    7.8620 ^ wire15817/X (sg13g2_buf_8)
        1   41.1134    0.0332    0.0911    7.9531 ^ wire16669/X (sg13g2_buf_8)
        1   37.6644    0.0314    0.0864    8.0395 ^ wire16668/X (sg13g2_buf_8)
        1   50.5594    0.0375    0.0884    8.1278 ^ wire17576/X (sg13g2_buf_8)
        1   41.9994    0.0337    0.0943    8.2221 ^ wire15816/X (sg13g2_buf_8)
                       0.0353    0.0059    8.2280 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           8.2280   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0263    0.0012   10.6530 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4030   clock uncertainty
                                 0.0851   10.4881   clock reconvergence pessimism
                                -0.1940   10.2941   library setup time
                                          10.2941   data required time
                                           2.0661   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0347    0.0016    1.4275 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1297    0.0334    0.1396    1.5671 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0334    0.0008    1.5679 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.5679   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [21 clock network lines]
                       0.0376    0.0031    1.6710 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.7210   clock uncertainty
                                -0.1269    1.5941   clock reconvergence pessimism
                                -0.0926    1.5015   library hold time
                                           1.5015   data required time
                                           0.0664   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[24]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0263    0.0009    2.1483 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    6.9528    0.0440    0.2020    2.3503 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1   38.3668    0.0541    0.1074    2.4577 ^ max_length15608/X (sg13g2_buf_4)
                       0.0731    0.0047    2.4624 ^ u_core.u_map_ram2.u_macro/A_DIN[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4624   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [12 clock network lines]
                       0.0297    0.0015    1.7979 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8479   clock uncertainty
                                -0.0851    1.7628   clock reconvergence pessimism
                                 0.5838    2.3467   library hold time
                                           2.3467   data required time
                                           0.1157   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   56.8378    0.1848    0.1755    0.4730 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   20.0514    0.0811    0.2138    0.6867 ^ place15470/X (sg13g2_buf_2)
        1   44.2231    0.1536    0.2318    0.9185 ^ place15469/X (sg13g2_buf_2)
        1   87.7277    0.0903    0.2155    1.1340 ^ wire15790/X (sg13g2_buf_8)
        5  112.0925    0.1077    0.2005    1.3345 ^ wire17145/X (sg13g2_buf_8)
        2    7.4746    0.1953    0.1799    1.5145 v _48084_/Y (sg13g2_nand2_1)
        2   19.8223    0.4014    0.2371    1.7515 ^ _48085_/Y (sg13g2_o21ai_1)
        2   54.8472    0.0596    0.2580    2.0095 ^ place13840/X (sg13g2_buf_16)
        1   10.3855    0.0307    0.1212    2.1307 ^ wire15575/X (sg13g2_buf_8)
        5  152.1435    0.1384    0.1643    2.2950 ^ wire16729/X (sg13g2_buf_8)
        3   49.6758    0.0617    0.2385    2.5335 ^ place13839/X (sg13g2_buf_8)
        2   99.8302    0.0977    0.1706    2.7041 ^ wire15541/X (sg13g2_buf_8)
        8   75.0110    0.4765    0.4750    3.1791 ^ fanout17578/X (sg13g2_buf_1)
        8   41.1808    0.2691    0.4286    3.6077 ^ place13740/X (sg13g2_buf_1)
        7   78.7481    0.5011    0.5422    4.1499 ^ place13732/X (sg13g2_buf_1)
        8   52.9739    0.3422    0.4837    4.6336 ^ place13722/X (sg13g2_buf_1)
        6   43.8480    0.2851    0.4085    5.0421 ^ place13721/X (sg13g2_buf_1)
        8   49.2526    0.3185    0.4140    5.4561 ^ place13720/X (sg13g2_buf_1)
        7   50.7234    0.3277    0.4319    5.8880 ^ place13719/X (sg13g2_buf_1)
                       0.3279    0.0053    5.8933 ^ u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.8933   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.3193    8.1907   library recovery time
                                           8.1907   data required time
                                           2.2974   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        1   51.1772    0.1100    0.1062    0.2949 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   18.3322    0.0491    0.1306    0.4255 ^ place15470/X (sg13g2_buf_2)
        1   40.9077    0.0933    0.1366    0.5621 ^ place15469/X (sg13g2_buf_2)
        1   79.7510    0.0541    0.1298    0.6919 ^ wire15790/X (sg13g2_buf_8)
        5  103.7370    0.0640    0.1196    0.8115 ^ wire17145/X (sg13g2_buf_8)
        2    7.6689    0.1215    0.1217    0.9332 v _48084_/Y (sg13g2_nand2_1)
        2   20.9112    0.2768    0.1536    1.0868 ^ _48085_/Y (sg13g2_o21ai_1)
        2   51.0129    0.0380    0.1606    1.2474 ^ place13840/X (sg13g2_buf_16)
        1   10.6955    0.0198    0.0754    1.3228 ^ wire15575/X (sg13g2_buf_8)
        5  139.8076    0.0805    0.0933    1.4162 ^ wire16729/X (sg13g2_buf_8)
        3   46.5226    0.0387    0.1625    1.5786 ^ place13839/X (sg13g2_buf_8)
        2   89.5906    0.0574    0.1013    1.6800 ^ wire15541/X (sg13g2_buf_8)
        8   68.9680    0.2852    0.2812    1.9612 ^ fanout17578/X (sg13g2_buf_1)
        8   41.3930    0.1741    0.2599    2.2211 ^ place13740/X (sg13g2_buf_1)
        7   73.7427    0.3029    0.3255    2.5466 ^ place13732/X (sg13g2_buf_1)
        8   53.1515    0.2210    0.2942    2.8408 ^ place13722/X (sg13g2_buf_1)
        6   43.4376    0.1820    0.2500    3.0909 ^ place13721/X (sg13g2_buf_1)
        8   49.8288    0.2083    0.2581    3.3490 ^ place13720/X (sg13g2_buf_1)
        7   50.7688    0.2121    0.2670    3.6160 ^ place13719/X (sg13g2_buf_1)
                       0.2123    0.0053    3.6213 ^ u_core.u_line_engine.u_phase_cap.credit[158]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           3.6213   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1807    8.3293   library recovery time
                                           8.3293   data required time
                                           4.7080   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0347    0.0016    1.4275 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1297    0.0334    0.1396    1.5671 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0334    0.0008    1.5679 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.5679   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [21 clock network lines]
                       0.0376    0.0031    1.6710 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.7210   clock uncertainty
                                -0.1269    1.5941   clock reconvergence pessimism
                                -0.0926    1.5015   library hold time
                                           1.5015   data required time
                                           0.0664   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[24]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0263    0.0009    2.1483 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    6.9528    0.0440    0.2021    2.3504 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1   38.3668    0.0541    0.1074    2.4578 ^ max_length15608/X (sg13g2_buf_4)
                       0.0731    0.0047    2.4625 ^ u_core.u_map_ram2.u_macro/A_DIN[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4625   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [12 clock network lines]
                       0.0297    0.0015    1.7979 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8479   clock uncertainty
                                -0.0851    1.7628   clock reconvergence pessimism
                                 0.5838    2.3467   library hold time
                                           2.3467   data required time
                                           0.1158   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_8 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [23 clock network lines]
                       0.0341    0.0008    8.7775 v scan_lockup_8/GATE_N (sg13g2_dllrq_1)
        1   48.3299    0.3126    0.5754    9.3529 ^ scan_lockup_8/Q (sg13g2_dllrq_1)
        1   50.6655    0.0692    0.2555    9.6084 ^ wire17650/X (sg13g2_buf_8)
        1   50.1170    0.0583    0.1561    9.7645 ^ wire15819/X (sg13g2_buf_8)
        1   58.3055    0.0645    0.1514    9.9159 ^ wire15818/X (sg13g2_buf_8)
        1   53.6338    0.0611    0.1552   10.0711 ^ wire15817/X (sg13g2_buf_8)
        1   44.4535    0.0540    0.1474   10.2185 ^ wire16669/X (sg13g2_buf_8)
        1   40.5907    0.0510    0.1392   10.3577 ^ wire16668/X (sg13g2_buf_8)
        1   55.0330    0.0619    0.1440   10.5017 ^ wire17576/X (sg13g2_buf_8)
        1   46.5132    0.0555    0.1518   10.6535 ^ wire15816/X (sg13g2_buf_8)
                       0.0567    0.0065   10.6600 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                          10.6600   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0407    0.0012   11.9683 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.7183   clock uncertainty
                                 0.1380   11.8563   clock reconvergence pessimism
                                -0.3267   11.5296   library setup time
                                          11.5296   data required time
                                           0.8696   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_8 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [23 clock network lines]
                       0.0219    0.0009    7.0731 v scan_lockup_8/GATE_N (sg13g2_dllrq_1)
        1   44.5745    0.1877    0.3531    7.4262 ^ scan_lockup_8/Q (sg13g2_dllrq_1)
        1   46.6598    0.0420    0.1518    7.5780 ^ wire17650/X (sg13g2_buf_8)
        1   46.1700    0.0358    0.0958    7.6738 ^ wire15819/X (sg13g2_buf_8)
        1   53.4812    0.0393    0.0927    7.7665 ^ wire15818/X (sg13g2_buf_8)
        1   49.3100    0.0373    0.0955    7.8620 ^ wire15817/X (sg13g2_buf_8)
        1   41.1134    0.0332    0.0911    7.9531 ^ wire16669/X (sg13g2_buf_8)
        1   37.6644    0.0314    0.0864    8.0395 ^ wire16668/X (sg13g2_buf_8)
        1   50.5594    0.0375    0.0884    8.1278 ^ wire17576/X (sg13g2_buf_8)
        1   41.9994    0.0337    0.0943    8.2221 ^ wire15816/X (sg13g2_buf_8)
                       0.0353    0.0059    8.2280 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           8.2280   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0263    0.0012   10.6530 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4030   clock uncertainty
                                 0.0851   10.4881   clock reconvergence pessimism
                                -0.1940   10.2941   library setup time
                                          10.2941   data required time
                                           2.0661   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0347    0.0016    1.4275 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1297    0.0334    0.1396    1.5671 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_left_weight[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0334    0.0008    1.5679 v u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.5679   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [21 clock network lines]
                       0.0376    0.0031    1.6710 ^ u_core.u_line_engine.g_lane[4].u_comp_lane.s2_part2[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.7210   clock uncertainty
                                -0.1269    1.5941   clock reconvergence pessimism
                                -0.0926    1.5015   library hold time
                                           1.5015   data required time
                                           0.0664   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[24]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0263    0.0009    2.1483 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    6.9528    0.0440    0.2020    2.3503 ^ u_core.u_packet_parser.lw_data[24]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1   38.3668    0.0541    0.1074    2.4577 ^ max_length15608/X (sg13g2_buf_4)
                       0.0731    0.0047    2.4624 ^ u_core.u_map_ram2.u_macro/A_DIN[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4624   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [12 clock network lines]
                       0.0297    0.0015    1.7979 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8479   clock uncertainty
                                -0.0851    1.7628   clock reconvergence pessimism
                                 0.5838    2.3467   library hold time
                                           2.3467   data required time
                                           0.1157   slack (MET)
