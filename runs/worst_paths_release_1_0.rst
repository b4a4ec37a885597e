Worst paths of release 1.0
==========================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/release`` (signoff 1.6d, verdict PASS). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/release runs/worst_paths_release_1_0.rst --title 'Worst paths of release 1.0'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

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
     - 1.1339
     - ``u_core.u_map_ram2.u_macro``
     - ``u_core.u_map_ram2.dout[40]$_DFFE_PP_``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.8528
     - ``scan_lockup_3``
     - ``u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0384
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.0592
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.7126
     - ``rst_n``
     - ``u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.9621
     - ``rst_n``
     - ``u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0384
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.0592
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 1.1339
     - ``u_core.u_map_ram2.u_macro``
     - ``u_core.u_map_ram2.dout[40]$_DFFE_PP_``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.8528
     - ``scan_lockup_3``
     - ``u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0384
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.0592
     - ``u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_``
     - ``u_core.u_resid_ram.u_macro``

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.dout[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [16 clock network lines]
                       0.1270    0.0324    3.0752 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   21.1708    0.0889    6.8342    9.9094 ^ u_core.u_map_ram2.u_macro/A_DOUT[40] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   18.5841    0.2384    0.2066   10.1161 v _89125_/Y (sg13g2_nand2_1)
        1    3.8384    0.1512    0.1277   10.2437 ^ _89126_/Y (sg13g2_o21ai_1)
                       0.1512    0.0003   10.2440 ^ u_core.u_map_ram2.dout[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          10.2440   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0917    0.0040   11.6749 ^ u_core.u_map_ram2.dout[40]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.4249   clock uncertainty
                                 0.3023   11.7272   clock reconvergence pessimism
                                -0.3494   11.3778   library setup time
                                          11.3778   data required time
                                           1.1339   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [17 clock network lines]
                       0.0322    0.0002    7.3417 v scan_lockup_3/GATE_N (sg13g2_dllrq_1)
        1    6.6372    0.0420    0.2443    7.5860 ^ scan_lockup_3/Q (sg13g2_dllrq_1)
                       0.0420    0.0004    7.5864 ^ u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                           7.5864   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0350    0.0010   10.7883 ^ u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.5383   clock uncertainty
                                 0.0954   10.6337   clock reconvergence pessimism
                                -0.1945   10.4392   library setup time
                                          10.4392   data required time
                                           2.8528   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0157    0.0017    1.4188 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.6174    0.0287    0.1210    1.5398 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   41.0510    0.0378    0.0711    1.6109 ^ wire19204/X (sg13g2_buf_4)
                       0.0525    0.0057    1.6165 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.6165   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0160    0.0004    1.3573 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.4073   clock uncertainty
                                -0.1338    1.2734   clock reconvergence pessimism
                                 0.3047    1.5782   library hold time
                                           1.5782   data required time
                                           0.0384   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0232    0.0017    2.1156 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.5683    0.0426    0.1805    2.2962 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   45.5654    0.0611    0.1118    2.4080 ^ wire19204/X (sg13g2_buf_4)
                       0.0830    0.0064    2.4143 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4143   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0234    0.0004    2.0405 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    2.0905   clock uncertainty
                                -0.2039    1.8866   clock reconvergence pessimism
                                 0.4685    2.3551   library hold time
                                           2.3551   data required time
                                           0.0592   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        2   69.3409    0.2174    0.1889    0.4864 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   68.2098    0.2249    0.3388    0.8252 ^ place17101/X (sg13g2_buf_2)
        1   85.1082    0.0911    0.2480    1.0732 ^ wire17656/X (sg13g2_buf_8)
        5  131.1542    0.1232    0.2111    1.2843 ^ wire18949/X (sg13g2_buf_8)
        2   10.7424    0.2327    0.2119    1.4962 v _57452_/Y (sg13g2_nand2_1)
        1   17.9422    0.3712    0.2390    1.7352 ^ _57453_/Y (sg13g2_o21ai_1)
        4  100.7656    0.0719    0.2644    1.9996 ^ place15046/X (sg13g2_buf_16)
        1  116.5023    0.1992    0.2906    2.2902 ^ wire18386/X (sg13g2_buf_4)
        5   86.0375    0.0914    0.2564    2.5466 ^ wire17184/X (sg13g2_buf_8)
        8   47.2552    0.3044    0.3470    2.8936 ^ place14888/X (sg13g2_buf_1)
        6   46.0805    0.2986    0.4114    3.3050 ^ place14887/X (sg13g2_buf_1)
        8   59.4795    0.3818    0.4647    3.7697 ^ place14873/X (sg13g2_buf_1)
        8   63.4506    0.4067    0.5034    4.2731 ^ place14872/X (sg13g2_buf_1)
        6   36.0729    0.2375    0.3873    4.6605 ^ place14871/X (sg13g2_buf_1)
        7   51.4884    0.3323    0.4068    5.0673 ^ place14868/X (sg13g2_buf_1)
        8   46.4110    0.3006    0.4211    5.4884 ^ place14867/X (sg13g2_buf_1)
                       0.3006    0.0016    5.4900 ^ u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.4900   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.3073    8.2027   library recovery time
                                           8.2027   data required time
                                           2.7126   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        2   62.4240    0.1293    0.1133    0.3020 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   62.3243    0.1341    0.2037    0.5057 ^ place17101/X (sg13g2_buf_2)
        1   77.4122    0.0548    0.1494    0.6551 ^ wire17656/X (sg13g2_buf_8)
        5  120.7564    0.0733    0.1246    0.7797 ^ wire18949/X (sg13g2_buf_8)
        2   10.5866    0.1408    0.1395    0.9193 v _57452_/Y (sg13g2_nand2_1)
        1   18.8593    0.2524    0.1520    1.0712 ^ _57453_/Y (sg13g2_o21ai_1)
        4   93.8075    0.0452    0.1622    1.2335 ^ place15046/X (sg13g2_buf_16)
        1  105.4427    0.1178    0.1711    1.4046 ^ wire18386/X (sg13g2_buf_4)
        5   78.9316    0.0551    0.1600    1.5646 ^ wire17184/X (sg13g2_buf_8)
        8   46.4070    0.1943    0.2158    1.7804 ^ place14888/X (sg13g2_buf_1)
        6   45.0213    0.1888    0.2524    2.0328 ^ place14887/X (sg13g2_buf_1)
        8   57.7312    0.2399    0.2824    2.3152 ^ place14873/X (sg13g2_buf_1)
        8   62.0960    0.2576    0.3052    2.6204 ^ place14872/X (sg13g2_buf_1)
        6   35.6763    0.1513    0.2352    2.8556 ^ place14871/X (sg13g2_buf_1)
        7   51.0422    0.2130    0.2514    3.1071 ^ place14868/X (sg13g2_buf_1)
        8   47.7013    0.1996    0.2637    3.3708 ^ place14867/X (sg13g2_buf_1)
                       0.1996    0.0016    3.3724 ^ u_core.u_config_regs.slot_limit[58]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           3.3724   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1755    8.3345   library recovery time
                                           8.3345   data required time
                                           4.9621   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0157    0.0017    1.4188 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.6174    0.0287    0.1210    1.5398 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   41.0510    0.0378    0.0711    1.6109 ^ wire19204/X (sg13g2_buf_4)
                       0.0525    0.0057    1.6166 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.6166   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0160    0.0004    1.3573 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.4073   clock uncertainty
                                -0.1338    1.2734   clock reconvergence pessimism
                                 0.3047    1.5782   library hold time
                                           1.5782   data required time
                                           0.0384   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0232    0.0017    2.1156 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.5683    0.0426    0.1805    2.2961 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   45.5654    0.0611    0.1118    2.4079 ^ wire19204/X (sg13g2_buf_4)
                       0.0830    0.0064    2.4143 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4143   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0234    0.0004    2.0405 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    2.0905   clock uncertainty
                                -0.2039    1.8866   clock reconvergence pessimism
                                 0.4685    2.3551   library hold time
                                           2.3551   data required time
                                           0.0592   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_map_ram2.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_map_ram2.dout[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [16 clock network lines]
                       0.1270    0.0324    3.0752 ^ u_core.u_map_ram2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   21.1708    0.0889    6.8342    9.9094 ^ u_core.u_map_ram2.u_macro/A_DOUT[40] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   18.5841    0.2384    0.2066   10.1161 v _89125_/Y (sg13g2_nand2_1)
        1    3.8384    0.1512    0.1277   10.2437 ^ _89126_/Y (sg13g2_o21ai_1)
                       0.1512    0.0003   10.2440 ^ u_core.u_map_ram2.dout[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          10.2440   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0917    0.0040   11.6749 ^ u_core.u_map_ram2.dout[40]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.4249   clock uncertainty
                                 0.3023   11.7272   clock reconvergence pessimism
                                -0.3494   11.3778   library setup time
                                          11.3778   data required time
                                           1.1339   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [17 clock network lines]
                       0.0322    0.0002    7.3417 v scan_lockup_3/GATE_N (sg13g2_dllrq_1)
        1    6.6372    0.0420    0.2443    7.5860 ^ scan_lockup_3/Q (sg13g2_dllrq_1)
                       0.0420    0.0004    7.5864 ^ u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                           7.5864   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0350    0.0010   10.7883 ^ u_core.u_config_regs.slot_limit[16]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.5383   clock uncertainty
                                 0.0954   10.6337   clock reconvergence pessimism
                                -0.1945   10.4392   library setup time
                                          10.4392   data required time
                                           2.8528   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0157    0.0017    1.4188 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.6174    0.0287    0.1210    1.5398 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   41.0510    0.0378    0.0711    1.6109 ^ wire19204/X (sg13g2_buf_4)
                       0.0525    0.0057    1.6165 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.6165   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0160    0.0004    1.3573 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.4073   clock uncertainty
                                -0.1338    1.2734   clock reconvergence pessimism
                                 0.3047    1.5782   library hold time
                                           1.5782   data required time
                                           0.0384   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_resid_ram.u_macro (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0232    0.0017    2.1156 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    5.5683    0.0426    0.1805    2.2962 ^ u_core.u_resid_bist.bist_addr[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   45.5654    0.0611    0.1118    2.4080 ^ wire19204/X (sg13g2_buf_4)
                       0.0830    0.0064    2.4143 ^ u_core.u_resid_ram.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.4143   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [19 clock network lines]
                       0.0234    0.0004    2.0405 ^ u_core.u_resid_ram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    2.0905   clock uncertainty
                                -0.2039    1.8866   clock reconvergence pessimism
                                 0.4685    2.3551   library hold time
                                           2.3551   data required time
                                           0.0592   slack (MET)
