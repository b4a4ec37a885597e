Worst paths of the release 1.2 candidate
========================================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/record12`` (signoff 1.6d, verdict FAIL). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/record12 runs/worst_paths_candidate_1_2.rst --title 'Worst paths of the release 1.2 candidate'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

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
     - 0.9376
     - ``u_core.u_resid_ram.u_macro``
     - ``u_core.u_resid_ram.dout[45]$_DFF_P_``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.4216
     - ``u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_``
     - ``scan_lockup_23``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0492
     - ``u_core.u_rx_frontend.data_q[6]$_DFF_PN0_``
     - ``u_core.u_async_fifo.storage[40]$_DFF_P_``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.0974
     - ``u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.4996
     - ``rst_n``
     - ``u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.8383
     - ``rst_n``
     - ``u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0492
     - ``u_core.u_rx_frontend.data_q[6]$_DFF_PN0_``
     - ``u_core.u_async_fifo.storage[40]$_DFF_P_``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.0973
     - ``u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 0.9376
     - ``u_core.u_resid_ram.u_macro``
     - ``u_core.u_resid_ram.dout[45]$_DFF_P_``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.4216
     - ``u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_``
     - ``scan_lockup_23``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0492
     - ``u_core.u_rx_frontend.data_q[6]$_DFF_PN0_``
     - ``u_core.u_async_fifo.storage[40]$_DFF_P_``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.0974
     - ``u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_``
     - ``u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_``

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[45]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0390    0.0016    3.7657 ^ u_core.u_resid_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   16.5612    0.0842    6.7911   10.5567 ^ u_core.u_resid_ram.u_macro/A_DOUT[45] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0631    0.0009   10.5577 ^ u_core.u_resid_ram.dout[45]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.5577   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0388    0.0011   11.8646 ^ u_core.u_resid_ram.dout[45]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.6146   clock uncertainty
                                 0.2099   11.8245   clock reconvergence pessimism
                                -0.3293   11.4952   library setup time
                                          11.4952   data required time
                                           0.9376   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: scan_lockup_23 (negative level-sensitive latch clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0307    0.0031    2.3642 ^ u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        2   11.0779    0.0508    0.2339    2.5982 ^ u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        1   51.6841    0.0388    0.0923    2.6905 ^ max_length16112/X (sg13g2_buf_8)
        1   78.2114    0.0961    0.1516    2.8421 ^ wire17355/X (sg13g2_buf_4)
        1  112.9996    0.0715    0.1512    2.9933 ^ wire17354/X (sg13g2_buf_8)
        1   71.0681    0.0894    0.1831    3.1764 ^ wire17353/X (sg13g2_buf_4)
        1   57.9583    0.0432    0.1303    3.3067 ^ wire16111/X (sg13g2_buf_8)
                       0.0483    0.0119    3.3186 ^ scan_lockup_23/D (sg13g2_dllrq_1)
                                           3.3186   data arrival time

                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [10 clock network lines]
                       0.0184    0.0001    5.8614 v scan_lockup_23/GATE_N (sg13g2_dllrq_1)
                                -0.2500    5.6114   clock uncertainty
                                 0.1289    5.7402   clock reconvergence pessimism
                                 0.0000    5.7402   time borrowed from endpoint
                                           5.7402   data required time
                                           2.4216   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_rx_frontend.data_q[6]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by rx_clk)
   Endpoint: u_core.u_async_fifo.storage[40]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk)
   Path Group: rx_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk (rise edge)
                                                    [9 clock network lines]
                       0.0150    0.0001    0.7422 ^ u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   17.8624    0.0497    0.1473    0.8895 v u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0498    0.0008    0.8903 v u_core.u_async_fifo.storage[40]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.8903   data arrival time

                                 0.0000    0.0000   clock rx_clk (rise edge)
                                                    [12 clock network lines]
                       0.0240    0.0041    0.9463 ^ u_core.u_async_fifo.storage[40]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.9963   clock uncertainty
                                -0.0547    0.9416   clock reconvergence pessimism
                                -0.1005    0.8411   library hold time
                                           0.8411   data required time
                                           0.0492   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0635    0.0021    2.1400 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   11.3658    0.0637    0.2173    2.3573 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    6.6033    0.0470    0.3691    2.7263 ^ hold16921/X (sg13g2_dlygate4sd3_1)
                       0.0470    0.0004    2.7267 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           2.7267   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [24 clock network lines]
                       0.0470    0.0024    2.9026 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.9526   clock uncertainty
                                -0.1724    2.7803   clock reconvergence pessimism
                                -0.1509    2.6294   library hold time
                                           2.6294   data required time
                                           0.0974   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   34.1063    0.1301    0.1485    0.4459 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   38.4812    0.0841    0.2162    0.6621 ^ wire16188/X (sg13g2_buf_4)
        1   34.2613    0.1221    0.2152    0.8773 ^ place15819/X (sg13g2_buf_2)
        1   39.9344    0.1409    0.2449    1.1222 ^ place15818/X (sg13g2_buf_2)
        1   79.4792    0.0836    0.2042    1.3264 ^ wire16180/X (sg13g2_buf_8)
        5  141.2372    0.1315    0.2104    1.5367 ^ wire17650/X (sg13g2_buf_8)
        2    7.2988    0.1787    0.1866    1.7233 v _54503_/Y (sg13g2_nand2_1)
        1   11.3527    0.2647    0.1675    1.8908 ^ _54504_/Y (sg13g2_o21ai_1)
        4  115.5974    0.1158    0.2675    2.1584 ^ place14143/X (sg13g2_buf_8)
        6   71.3237    0.1347    0.2697    2.4281 ^ place13830/X (sg13g2_buf_4)
        1  121.2913    0.2069    0.3303    2.7584 ^ wire15936/X (sg13g2_buf_4)
        3  104.5484    0.1062    0.2707    3.0291 ^ wire17182/X (sg13g2_buf_8)
        7   53.5651    0.3448    0.3983    3.4273 ^ place13771/X (sg13g2_buf_1)
        6   39.6075    0.2580    0.3862    3.8135 ^ place13770/X (sg13g2_buf_1)
        5   47.1505    0.3053    0.3976    4.2111 ^ place13769/X (sg13g2_buf_1)
        8   50.3478    0.3254    0.4259    4.6370 ^ place13757/X (sg13g2_buf_1)
        8   54.2405    0.3492    0.4527    5.0897 ^ place13756/X (sg13g2_buf_1)
        5   28.5321    0.1908    0.3398    5.4295 ^ place13755/X (sg13g2_buf_1)
        5   32.0857    0.2117    0.3054    5.7349 ^ place13754/X (sg13g2_buf_1)
                       0.2117    0.0027    5.7376 ^ u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)
                                           5.7376   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.2728    8.2372   library recovery time
                                           8.2372   data required time
                                           2.4996   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        1   31.0715    0.0790    0.0917    0.2804 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   34.7874    0.0511    0.1294    0.4099 ^ wire16188/X (sg13g2_buf_4)
        1   31.0196    0.0732    0.1278    0.5377 ^ place15819/X (sg13g2_buf_2)
        1   37.0785    0.0859    0.1453    0.6830 ^ place15818/X (sg13g2_buf_2)
        1   72.3863    0.0506    0.1228    0.8058 ^ wire16180/X (sg13g2_buf_8)
        5  129.7589    0.0786    0.1235    0.9293 ^ wire17650/X (sg13g2_buf_8)
        2    7.5120    0.1136    0.1254    1.0547 v _54503_/Y (sg13g2_nand2_1)
        1   11.5591    0.1806    0.1058    1.1605 ^ _54504_/Y (sg13g2_o21ai_1)
        4  107.0501    0.0713    0.1632    1.3237 ^ place14143/X (sg13g2_buf_8)
        6   66.1675    0.0822    0.1635    1.4871 ^ place13830/X (sg13g2_buf_4)
        1  109.7186    0.1224    0.1946    1.6817 ^ wire15936/X (sg13g2_buf_4)
        3   94.4665    0.0629    0.1681    1.8498 ^ wire17182/X (sg13g2_buf_8)
        7   50.8483    0.2118    0.2480    2.0978 ^ place13771/X (sg13g2_buf_1)
        6   39.2414    0.1660    0.2320    2.3298 ^ place13770/X (sg13g2_buf_1)
        5   44.3744    0.1856    0.2403    2.5702 ^ place13769/X (sg13g2_buf_1)
        8   50.8065    0.2113    0.2621    2.8323 ^ place13757/X (sg13g2_buf_1)
        8   54.2820    0.2262    0.2804    3.1127 ^ place13756/X (sg13g2_buf_1)
        5   28.9798    0.1246    0.2086    3.3213 ^ place13755/X (sg13g2_buf_1)
        5   32.5617    0.1383    0.1920    3.5133 ^ place13754/X (sg13g2_buf_1)
                       0.1384    0.0027    3.5160 ^ u_core.u_fire_serializer.phase_strobe[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)
                                           3.5160   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1557    8.3543   library recovery time
                                           8.3543   data required time
                                           4.8383   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_rx_frontend.data_q[6]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_async_fifo.storage[40]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [11 clock network lines]
                       0.0150    0.0001    1.0254 ^ u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   17.8624    0.0497    0.1473    1.1728 v u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0498    0.0008    1.1735 v u_core.u_async_fifo.storage[40]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           1.1735   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [14 clock network lines]
                       0.0240    0.0041    1.2593 ^ u_core.u_async_fifo.storage[40]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.3093   clock uncertainty
                                -0.0845    1.2248   clock reconvergence pessimism
                                -0.1005    1.1243   library hold time
                                           1.1243   data required time
                                           0.0492   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0635    0.0021    2.1400 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   11.3658    0.0637    0.2173    2.3573 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    6.6033    0.0470    0.3691    2.7263 ^ hold16921/X (sg13g2_dlygate4sd3_1)
                       0.0470    0.0004    2.7267 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           2.7267   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [24 clock network lines]
                       0.0470    0.0024    2.9026 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.9526   clock uncertainty
                                -0.1724    2.7803   clock reconvergence pessimism
                                -0.1509    2.6294   library hold time
                                           2.6294   data required time
                                           0.0973   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.dout[45]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0390    0.0016    3.7657 ^ u_core.u_resid_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   16.5612    0.0842    6.7911   10.5567 ^ u_core.u_resid_ram.u_macro/A_DOUT[45] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0631    0.0009   10.5577 ^ u_core.u_resid_ram.dout[45]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.5577   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0388    0.0011   11.8646 ^ u_core.u_resid_ram.dout[45]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.6146   clock uncertainty
                                 0.2099   11.8245   clock reconvergence pessimism
                                -0.3293   11.4952   library setup time
                                          11.4952   data required time
                                           0.9376   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: scan_lockup_23 (negative level-sensitive latch clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0307    0.0031    2.3642 ^ u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        2   11.0779    0.0508    0.2339    2.5982 ^ u_core.u_resid_bist.bist_addr[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        1   51.6841    0.0388    0.0923    2.6905 ^ max_length16112/X (sg13g2_buf_8)
        1   78.2114    0.0961    0.1516    2.8421 ^ wire17355/X (sg13g2_buf_4)
        1  112.9996    0.0715    0.1512    2.9933 ^ wire17354/X (sg13g2_buf_8)
        1   71.0681    0.0894    0.1831    3.1764 ^ wire17353/X (sg13g2_buf_4)
        1   57.9583    0.0432    0.1303    3.3067 ^ wire16111/X (sg13g2_buf_8)
                       0.0483    0.0119    3.3186 ^ scan_lockup_23/D (sg13g2_dllrq_1)
                                           3.3186   data arrival time

                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [10 clock network lines]
                       0.0184    0.0001    5.8614 v scan_lockup_23/GATE_N (sg13g2_dllrq_1)
                                -0.2500    5.6114   clock uncertainty
                                 0.1289    5.7402   clock reconvergence pessimism
                                 0.0000    5.7402   time borrowed from endpoint
                                           5.7402   data required time
                                           2.4216   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_rx_frontend.data_q[6]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by rx_clk)
   Endpoint: u_core.u_async_fifo.storage[40]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk)
   Path Group: rx_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk (rise edge)
                                                    [9 clock network lines]
                       0.0150    0.0001    0.7422 ^ u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   17.8624    0.0497    0.1473    0.8895 v u_core.u_rx_frontend.data_q[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0498    0.0008    0.8903 v u_core.u_async_fifo.storage[40]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.8903   data arrival time

                                 0.0000    0.0000   clock rx_clk (rise edge)
                                                    [12 clock network lines]
                       0.0240    0.0041    0.9463 ^ u_core.u_async_fifo.storage[40]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.9963   clock uncertainty
                                -0.0547    0.9416   clock reconvergence pessimism
                                -0.1005    0.8411   library hold time
                                           0.8411   data required time
                                           0.0492   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0635    0.0021    2.1400 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   11.3658    0.0637    0.2173    2.3573 ^ u_core.u_line_engine.u_resid_ctrl.write_buffer[90]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    6.6033    0.0470    0.3691    2.7263 ^ hold16921/X (sg13g2_dlygate4sd3_1)
                       0.0470    0.0004    2.7267 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           2.7267   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [24 clock network lines]
                       0.0470    0.0024    2.9026 ^ u_core.u_line_engine.u_resid_ctrl.resid_din[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.9526   clock uncertainty
                                -0.1724    2.7803   clock reconvergence pessimism
                                -0.1509    2.6294   library hold time
                                           2.6294   data required time
                                           0.0974   slack (MET)
