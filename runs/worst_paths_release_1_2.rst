Worst paths of the release 1.2 record run
=========================================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/record13`` (signoff 1.6d, verdict PASS). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/record13 runs/worst_paths_release_1_2.rst --title 'Worst paths of the release 1.2 record run'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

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
     - 0.9496
     - ``scan_lockup_22``
     - ``u_core.u_resid_ram.dout[0]$_DFF_P_``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.1288
     - ``scan_lockup_22``
     - ``u_core.u_resid_ram.dout[0]$_DFF_P_``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0689
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.0645
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.4661
     - ``rst_n``
     - ``u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.8260
     - ``rst_n``
     - ``u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0689
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.0646
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 0.9496
     - ``scan_lockup_22``
     - ``u_core.u_resid_ram.dout[0]$_DFF_P_``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.1288
     - ``scan_lockup_22``
     - ``u_core.u_resid_ram.dout[0]$_DFF_P_``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0689
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.0645
     - ``u_core.u_packet_parser.lw_data[33]$_DFF_P_``
     - ``u_core.u_map_ram2.u_macro``

Note that hold in func is tightest at typ_1p20V_25C (0.0645 ns), which this record does not excerpt.

Note that hold in shift is tightest at typ_1p20V_25C (0.0646 ns), which this record does not excerpt.

Note that hold in mbist is tightest at typ_1p20V_25C (0.0645 ns), which this record does not excerpt.

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_22 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [24 clock network lines]
                       0.0339    0.0012    8.7706 v scan_lockup_22/GATE_N (sg13g2_dllrq_1)
        1   53.5716    0.3465    0.5966    9.3672 ^ scan_lockup_22/Q (sg13g2_dllrq_1)
        1   43.2519    0.1009    0.3417    9.7089 ^ wire16279/X (sg13g2_buf_4)
        1   60.9471    0.0677    0.1744    9.8833 ^ wire16278/X (sg13g2_buf_8)
        1   64.2763    0.0694    0.1680   10.0513 ^ wire17056/X (sg13g2_buf_8)
        1   59.1609    0.0653    0.1653   10.2166 ^ wire17055/X (sg13g2_buf_8)
        1   41.5223    0.0882    0.2071   10.4237 ^ wire17054/X (sg13g2_buf_4)
        1   59.6030    0.0662    0.1685   10.5922 ^ wire16277/X (sg13g2_buf_8)
                       0.0688    0.0107   10.6029 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                          10.6029   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0443    0.0020   11.9952 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.7452   clock uncertainty
                                 0.1375   11.8827   clock reconvergence pessimism
                                -0.3302   11.5525   library setup time
                                          11.5525   data required time
                                           0.9496   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_22 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [24 clock network lines]
                       0.0214    0.0012    7.1059 v scan_lockup_22/GATE_N (sg13g2_dllrq_1)
        1   48.4513    0.2031    0.3621    7.4680 ^ scan_lockup_22/Q (sg13g2_dllrq_1)
        1   40.0405    0.0614    0.2026    7.6706 ^ wire16279/X (sg13g2_buf_4)
        1   55.8398    0.0411    0.1037    7.7743 ^ wire16278/X (sg13g2_buf_8)
        1   58.8123    0.0421    0.1044    7.8787 ^ wire17056/X (sg13g2_buf_8)
        1   53.4417    0.0394    0.1022    7.9809 ^ wire17055/X (sg13g2_buf_8)
        1   38.4962    0.0542    0.1278    8.1087 ^ wire17054/X (sg13g2_buf_4)
        1   53.6867    0.0398    0.1008    8.2095 ^ wire16277/X (sg13g2_buf_8)
                       0.0433    0.0095    8.2191 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           8.2191   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0280    0.0019   10.7091 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4591   clock uncertainty
                                 0.0846   10.5437   clock reconvergence pessimism
                                -0.1958   10.3479   library setup time
                                          10.3479   data required time
                                           2.1288   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0287    0.0017    1.4269 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   28.4166    0.0563    0.1662    1.5931 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.0751    0.0013    1.5944 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5944   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0196    0.0008    1.1741 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2241   clock uncertainty
                                -0.0539    1.1703   clock reconvergence pessimism
                                 0.3553    1.5255   library hold time
                                           1.5255   data required time
                                           0.0689   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0437    0.0017    2.1419 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   30.5851    0.0882    0.2536    2.3954 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.1176    0.0014    2.3968 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.3968   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0286    0.0008    1.8220 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8720   clock uncertainty
                                -0.0846    1.7874   clock reconvergence pessimism
                                 0.5449    2.3324   library hold time
                                           2.3324   data required time
                                           0.0645   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   34.1063    0.1301    0.1485    0.4459 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   29.5285    0.0710    0.2053    0.6512 ^ wire16211/X (sg13g2_buf_4)
        1   35.4899    0.1257    0.2082    0.8594 ^ place15819/X (sg13g2_buf_2)
        1   39.9745    0.1411    0.2469    1.1063 ^ place15818/X (sg13g2_buf_2)
        1   63.0146    0.0708    0.1961    1.3025 ^ wire16203/X (sg13g2_buf_8)
        5  106.6277    0.1028    0.1840    1.4864 ^ wire17591/X (sg13g2_buf_8)
        2    8.2395    0.2042    0.1753    1.6617 v _54503_/Y (sg13g2_nand2_1)
        1   15.0475    0.3291    0.2045    1.8662 ^ _54504_/Y (sg13g2_o21ai_1)
        4  111.6720    0.1151    0.2890    2.1552 ^ place14143/X (sg13g2_buf_8)
        6   94.0495    0.1633    0.2972    2.4524 ^ place13830/X (sg13g2_buf_4)
        1  115.9274    0.1989    0.3496    2.8020 ^ wire15936/X (sg13g2_buf_4)
        3   97.7954    0.1006    0.2595    3.0615 ^ wire17229/X (sg13g2_buf_8)
        7   58.6658    0.3766    0.4139    3.4754 ^ place13771/X (sg13g2_buf_1)
        6   39.1168    0.2560    0.3921    3.8675 ^ place13770/X (sg13g2_buf_1)
        5   46.3353    0.3005    0.3907    4.2582 ^ place13769/X (sg13g2_buf_1)
        8   49.8543    0.3222    0.4235    4.6817 ^ place13757/X (sg13g2_buf_1)
        8   52.1399    0.3365    0.4408    5.1225 ^ place13756/X (sg13g2_buf_1)
        5   29.7553    0.1983    0.3431    5.4656 ^ place13755/X (sg13g2_buf_1)
        5   31.3838    0.2074    0.3050    5.7706 ^ place13754/X (sg13g2_buf_1)
                       0.2074    0.0023    5.7728 ^ u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)
                                           5.7728   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.2711    8.2389   library recovery time
                                           8.2389   data required time
                                           2.4661   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        1   31.0715    0.0790    0.0917    0.2804 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   26.7939    0.0435    0.1235    0.4039 ^ wire16211/X (sg13g2_buf_4)
        1   32.1166    0.0753    0.1237    0.5276 ^ place15819/X (sg13g2_buf_2)
        1   37.1143    0.0860    0.1466    0.6742 ^ place15818/X (sg13g2_buf_2)
        1   57.6858    0.0431    0.1188    0.7930 ^ wire16203/X (sg13g2_buf_8)
        5   98.8575    0.0619    0.1097    0.9027 ^ wire17591/X (sg13g2_buf_8)
        2    8.3519    0.1260    0.1150    1.0177 v _54503_/Y (sg13g2_nand2_1)
        1   14.8580    0.2157    0.1260    1.1437 ^ _54504_/Y (sg13g2_o21ai_1)
        4  103.5453    0.0707    0.1711    1.3148 ^ place14143/X (sg13g2_buf_8)
        6   86.4585    0.1037    0.1779    1.4927 ^ place13830/X (sg13g2_buf_4)
        1  104.9294    0.1178    0.2109    1.7036 ^ wire15936/X (sg13g2_buf_4)
        3   88.4371    0.0600    0.1601    1.8637 ^ wire17229/X (sg13g2_buf_8)
        7   55.4025    0.2302    0.2547    2.1184 ^ place13771/X (sg13g2_buf_1)
        6   38.8031    0.1636    0.2360    2.3544 ^ place13770/X (sg13g2_buf_1)
        5   43.6465    0.1834    0.2350    2.5894 ^ place13769/X (sg13g2_buf_1)
        8   50.3658    0.2096    0.2617    2.8511 ^ place13757/X (sg13g2_buf_1)
        8   52.4065    0.2187    0.2732    3.1243 ^ place13756/X (sg13g2_buf_1)
        5   30.0719    0.1289    0.2108    3.3351 ^ place13755/X (sg13g2_buf_1)
        5   31.9350    0.1358    0.1918    3.5269 ^ place13754/X (sg13g2_buf_1)
                       0.1359    0.0023    3.5292 ^ u_core.u_fire_serializer.phase_strobe[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)
                                           3.5292   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1548    8.3552   library recovery time
                                           8.3552   data required time
                                           4.8260   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0287    0.0017    1.4269 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   28.4166    0.0563    0.1662    1.5931 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.0751    0.0013    1.5944 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5944   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0196    0.0008    1.1741 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2241   clock uncertainty
                                -0.0539    1.1703   clock reconvergence pessimism
                                 0.3553    1.5255   library hold time
                                           1.5255   data required time
                                           0.0689   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0437    0.0017    2.1419 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   30.5851    0.0882    0.2537    2.3956 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.1176    0.0014    2.3970 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.3970   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0286    0.0008    1.8220 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8720   clock uncertainty
                                -0.0846    1.7874   clock reconvergence pessimism
                                 0.5449    2.3324   library hold time
                                           2.3324   data required time
                                           0.0646   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_22 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [24 clock network lines]
                       0.0339    0.0012    8.7706 v scan_lockup_22/GATE_N (sg13g2_dllrq_1)
        1   53.5716    0.3465    0.5966    9.3672 ^ scan_lockup_22/Q (sg13g2_dllrq_1)
        1   43.2519    0.1009    0.3417    9.7089 ^ wire16279/X (sg13g2_buf_4)
        1   60.9471    0.0677    0.1744    9.8833 ^ wire16278/X (sg13g2_buf_8)
        1   64.2763    0.0694    0.1680   10.0513 ^ wire17056/X (sg13g2_buf_8)
        1   59.1609    0.0653    0.1653   10.2166 ^ wire17055/X (sg13g2_buf_8)
        1   41.5223    0.0882    0.2071   10.4237 ^ wire17054/X (sg13g2_buf_4)
        1   59.6030    0.0662    0.1685   10.5922 ^ wire16277/X (sg13g2_buf_8)
                       0.0688    0.0107   10.6029 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                          10.6029   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0443    0.0020   11.9952 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.7452   clock uncertainty
                                 0.1375   11.8827   clock reconvergence pessimism
                                -0.3302   11.5525   library setup time
                                          11.5525   data required time
                                           0.9496   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_22 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [24 clock network lines]
                       0.0214    0.0012    7.1059 v scan_lockup_22/GATE_N (sg13g2_dllrq_1)
        1   48.4513    0.2031    0.3621    7.4680 ^ scan_lockup_22/Q (sg13g2_dllrq_1)
        1   40.0405    0.0614    0.2026    7.6706 ^ wire16279/X (sg13g2_buf_4)
        1   55.8398    0.0411    0.1037    7.7743 ^ wire16278/X (sg13g2_buf_8)
        1   58.8123    0.0421    0.1044    7.8787 ^ wire17056/X (sg13g2_buf_8)
        1   53.4417    0.0394    0.1022    7.9809 ^ wire17055/X (sg13g2_buf_8)
        1   38.4962    0.0542    0.1278    8.1087 ^ wire17054/X (sg13g2_buf_4)
        1   53.6867    0.0398    0.1008    8.2095 ^ wire16277/X (sg13g2_buf_8)
                       0.0433    0.0095    8.2191 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           8.2191   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0280    0.0019   10.7091 ^ u_core.u_resid_ram.dout[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4591   clock uncertainty
                                 0.0846   10.5437   clock reconvergence pessimism
                                -0.1958   10.3479   library setup time
                                          10.3479   data required time
                                           2.1288   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0287    0.0017    1.4269 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   28.4166    0.0563    0.1662    1.5931 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.0751    0.0013    1.5944 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5944   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0196    0.0008    1.1741 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2241   clock uncertainty
                                -0.0539    1.1703   clock reconvergence pessimism
                                 0.3553    1.5255   library hold time
                                           1.5255   data required time
                                           0.0689   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_packet_parser.lw_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0437    0.0017    2.1419 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   30.5851    0.0882    0.2536    2.3954 ^ u_core.u_packet_parser.lw_data[33]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.1176    0.0014    2.3968 ^ u_core.u_map_ram2.u_macro/A_DIN[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.3968   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [13 clock network lines]
                       0.0286    0.0008    1.8220 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8720   clock uncertainty
                                -0.0846    1.7874   clock reconvergence pessimism
                                 0.5449    2.3324   library hold time
                                           2.3324   data required time
                                           0.0645   slack (MET)
