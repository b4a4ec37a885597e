Worst paths of release 1.1
==========================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/release11`` (signoff 1.6d, verdict PASS). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/release11 runs/worst_paths_release_1_1.rst --title 'Worst paths of release 1.1'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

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
     - 0.5214
     - ``u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_``
     - ``u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.6792
     - ``rx_data[2]``
     - ``u_core.u_rx_frontend.data_q[2]$_DFF_PN0_``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0567
     - ``u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.0878
     - ``u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.7797
     - ``rst_n``
     - ``u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.9907
     - ``rst_n``
     - ``u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0567
     - ``u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.0877
     - ``u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 0.5214
     - ``u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_``
     - ``u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.6792
     - ``rx_data[2]``
     - ``u_core.u_rx_frontend.data_q[2]$_DFF_PN0_``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0567
     - ``u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.0878
     - ``u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_``
     - ``u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_``

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0853    0.0026    4.1241 ^ u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   13.1826    0.0945    0.3980    4.5221 v u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    4.8438    0.0672    0.6650    5.1871 v hold19078/X (sg13g2_dlygate4sd3_1)
        1    2.9634    0.0774    0.0934    5.2805 ^ _46940_/Y (sg13g2_nor2_1)
        1    7.0854    0.0788    0.6369    5.9174 ^ hold19079/X (sg13g2_dlygate4sd3_1)
        4   24.4072    0.1504    0.1807    6.0981 v _46954_/Y (sg13g2_a21oi_2)
        4   25.9839    0.1694    0.8187    6.9167 v hold19080/X (sg13g2_dlygate4sd3_1)
        8   52.8403    0.1849    0.2348    7.1516 ^ _57614_/Y (sg13g2_inv_2)
        5   33.2100    0.1241    0.1876    7.3392 v _57616_/Y (sg13g2_nor2_2)
        3   99.2090    1.2700    1.0355    8.3747 ^ _59095_/Y (sg13g2_nor2_1)
        6   30.0091    0.4241    0.6233    8.9980 v _59097_/Y (sg13g2_inv_1)
        3   43.8470    0.2337    0.3979    9.3960 v place13504/X (sg13g2_buf_1)
        6  168.7714    0.1427    0.2770    9.6729 v wire18244/X (sg13g2_buf_8)
        1    3.0392    0.0773    0.1646    9.8376 ^ _59290_/Y (sg13g2_nand3b_1)
        1    6.7407    0.0769    0.6349   10.4725 ^ hold19069/X (sg13g2_dlygate4sd3_1)
        1    3.4466    0.1003    0.1219   10.5944 v _59292_/Y (sg13g2_nand3_1)
        1    3.7252    0.0625    0.6618   11.2561 v hold19070/X (sg13g2_dlygate4sd3_1)
        1    4.2485    0.1300    0.0754   11.3315 ^ _59293_/Y (sg13g2_o21ai_1)
                       0.1300    0.0003   11.3318 ^ u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          11.3318   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0576    0.0008   12.2883 ^ u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   12.0383   clock uncertainty
                                 0.1636   12.2019   clock reconvergence pessimism
                                -0.3487   11.8532   library setup time
                                          11.8532   data required time
                                           0.5214   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: rx_data[2] (input port clocked by rx_clk)
   Endpoint: u_core.u_rx_frontend.data_q[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by rx_clk)
   Path Group: rx_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 4.5000    4.5000 v input external delay
        2  232.1410    0.1871    0.1499    4.6499 v rx_data[2] (in)
        1    7.2129    0.1140    0.5026    5.1525 v u_pad_rx_data_2/p2c (sg13g2_IOPadIn)
        1    6.7446    0.0472    0.4369    5.5894 v hold18132/X (sg13g2_dlygate4sd3_1)
        1    5.3005    0.0428    0.4097    5.9991 v hold17699/X (sg13g2_dlygate4sd3_1)
        1    5.1629    0.0425    0.4063    6.4054 v hold18133/X (sg13g2_dlygate4sd3_1)
        1    8.4664    0.0524    0.4183    6.8237 v hold17668/X (sg13g2_dlygate4sd3_1)
        1   17.6854    0.0843    0.4568    7.2804 v hold18134/X (sg13g2_dlygate4sd3_1)
        1   31.1804    0.0287    0.1108    7.3912 v wire17658/X (sg13g2_buf_8)
        2   60.8993    0.2059    0.5611    7.9523 v hold17669/X (sg13g2_dlygate4sd3_1)
                       0.2061    0.0061    7.9584 v u_core.u_rx_frontend.data_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           7.9584   data arrival time

                                10.0000   10.0000   clock rx_clk (rise edge)
                                                    [9 clock network lines]
                       0.0467    0.0001   11.1428 ^ u_core.u_rx_frontend.data_q[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.8928   clock uncertainty
                                 0.0000   10.8928   clock reconvergence pessimism
                                -0.2552   10.6376   library setup time
                                          10.6376   data required time
                                           2.6792   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0390    0.0012    1.4211 ^ u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    7.6062    0.0283    0.1366    1.5576 v u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0284    0.0002    1.5578 v u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.5578   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0358    0.0027    1.6466 ^ u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.6966   clock uncertainty
                                -0.1035    1.5931   clock reconvergence pessimism
                                -0.0920    1.5012   library hold time
                                           1.5012   data required time
                                           0.0567   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0535    0.0014    2.2007 ^ u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    8.9745    0.0459    0.2112    2.4119 v u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0460    0.0005    2.4124 v u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           2.4124   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0563    0.0017    2.5609 ^ u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.6109   clock uncertainty
                                -0.1403    2.4706   clock reconvergence pessimism
                                -0.1459    2.3246   library hold time
                                           2.3246   data required time
                                           0.0878   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   67.1477    0.2115    0.1867    0.4841 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   68.1739    0.2248    0.3349    0.8191 ^ place17101/X (sg13g2_buf_2)
        1   71.8448    0.0810    0.2423    1.0614 ^ wire17656/X (sg13g2_buf_8)
        5  144.0082    0.1337    0.2104    1.2717 ^ wire19055/X (sg13g2_buf_8)
        2    8.2574    0.2043    0.1943    1.4661 v _57452_/Y (sg13g2_nand2_1)
        1   17.7075    0.3688    0.2253    1.6913 ^ _57453_/Y (sg13g2_o21ai_1)
        4  138.3859    0.0846    0.2746    1.9659 ^ place15046/X (sg13g2_buf_16)
        3   53.7344    0.0616    0.1605    2.1264 ^ place14671/X (sg13g2_buf_8)
        2   61.1597    0.0669    0.1578    2.2842 ^ wire17162/X (sg13g2_buf_8)
        2   48.7804    0.1641    0.2422    2.5264 ^ place14625/X (sg13g2_buf_2)
        7  177.6262    0.1623    0.2569    2.7833 ^ wire18410/X (sg13g2_buf_8)
        8   61.3877    0.3925    0.4763    3.2596 ^ place14624/X (sg13g2_buf_1)
        8   55.4555    0.3571    0.4765    3.7361 ^ place14623/X (sg13g2_buf_1)
        8   56.5909    0.3629    0.4671    4.2032 ^ place14622/X (sg13g2_buf_1)
        7   42.9551    0.2796    0.4143    4.6174 ^ place14620/X (sg13g2_buf_1)
        6   34.1492    0.2243    0.3438    4.9613 ^ place14619/X (sg13g2_buf_1)
        8   56.7395    0.3652    0.4282    5.3894 ^ place14618/X (sg13g2_buf_1)
                       0.3654    0.0087    5.3981 ^ u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.3981   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.3322    8.1778   library recovery time
                                           8.1778   data required time
                                           2.7797   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        1   60.3825    0.1257    0.1122    0.3009 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   62.2923    0.1341    0.2010    0.5019 ^ place17101/X (sg13g2_buf_2)
        1   65.5699    0.0488    0.1470    0.6489 ^ wire17656/X (sg13g2_buf_8)
        5  132.2331    0.0798    0.1236    0.7725 ^ wire19055/X (sg13g2_buf_8)
        2    8.3679    0.1258    0.1291    0.9017 v _57452_/Y (sg13g2_nand2_1)
        1   18.6498    0.2525    0.1448    1.0465 ^ _57453_/Y (sg13g2_o21ai_1)
        4  128.2003    0.0522    0.1681    1.2146 ^ place15046/X (sg13g2_buf_16)
        3   50.5560    0.0382    0.0962    1.3108 ^ place14671/X (sg13g2_buf_8)
        2   56.4588    0.0408    0.0978    1.4086 ^ wire17162/X (sg13g2_buf_8)
        2   45.7596    0.1027    0.1472    1.5559 ^ place14625/X (sg13g2_buf_2)
        7  162.4364    0.0965    0.1491    1.7049 ^ wire18410/X (sg13g2_buf_8)
        8   59.0253    0.2453    0.3050    2.0099 ^ place14624/X (sg13g2_buf_1)
        8   54.9575    0.2281    0.2925    2.3024 ^ place14623/X (sg13g2_buf_1)
        8   55.1520    0.2301    0.2827    2.5851 ^ place14622/X (sg13g2_buf_1)
        7   43.0136    0.1803    0.2558    2.8409 ^ place14620/X (sg13g2_buf_1)
        6   34.3683    0.1465    0.2132    3.0541 ^ place14619/X (sg13g2_buf_1)
        8   56.9232    0.2369    0.2687    3.3228 ^ place14618/X (sg13g2_buf_1)
                       0.2374    0.0087    3.3316 ^ u_core.u_align_ctrl.slot_tag[32]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           3.3316   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1877    8.3223   library recovery time
                                           8.3223   data required time
                                           4.9907   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0390    0.0012    1.4211 ^ u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    7.6062    0.0283    0.1366    1.5576 v u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0284    0.0002    1.5579 v u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.5579   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0358    0.0027    1.6466 ^ u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.6966   clock uncertainty
                                -0.1035    1.5931   clock reconvergence pessimism
                                -0.0920    1.5012   library hold time
                                           1.5012   data required time
                                           0.0567   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0535    0.0014    2.2007 ^ u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    8.9745    0.0459    0.2111    2.4119 v u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0460    0.0005    2.4124 v u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           2.4124   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0563    0.0017    2.5609 ^ u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.6109   clock uncertainty
                                -0.1403    2.4706   clock reconvergence pessimism
                                -0.1459    2.3246   library hold time
                                           2.3246   data required time
                                           0.0877   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0853    0.0026    4.1241 ^ u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   13.1826    0.0945    0.3980    4.5221 v u_core.u_align_ctrl.fr_fill[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    4.8438    0.0672    0.6650    5.1871 v hold19078/X (sg13g2_dlygate4sd3_1)
        1    2.9634    0.0774    0.0934    5.2805 ^ _46940_/Y (sg13g2_nor2_1)
        1    7.0854    0.0788    0.6369    5.9174 ^ hold19079/X (sg13g2_dlygate4sd3_1)
        4   24.4072    0.1504    0.1807    6.0981 v _46954_/Y (sg13g2_a21oi_2)
        4   25.9839    0.1694    0.8187    6.9167 v hold19080/X (sg13g2_dlygate4sd3_1)
        8   52.8403    0.1849    0.2348    7.1516 ^ _57614_/Y (sg13g2_inv_2)
        5   33.2100    0.1241    0.1876    7.3392 v _57616_/Y (sg13g2_nor2_2)
        3   99.2090    1.2700    1.0355    8.3747 ^ _59095_/Y (sg13g2_nor2_1)
        6   30.0091    0.4241    0.6233    8.9980 v _59097_/Y (sg13g2_inv_1)
        3   43.8470    0.2337    0.3979    9.3960 v place13504/X (sg13g2_buf_1)
        6  168.7714    0.1427    0.2770    9.6729 v wire18244/X (sg13g2_buf_8)
        1    3.0392    0.0773    0.1646    9.8376 ^ _59290_/Y (sg13g2_nand3b_1)
        1    6.7407    0.0769    0.6349   10.4725 ^ hold19069/X (sg13g2_dlygate4sd3_1)
        1    3.4466    0.1003    0.1219   10.5944 v _59292_/Y (sg13g2_nand3_1)
        1    3.7252    0.0625    0.6618   11.2561 v hold19070/X (sg13g2_dlygate4sd3_1)
        1    4.2485    0.1300    0.0754   11.3315 ^ _59293_/Y (sg13g2_o21ai_1)
                       0.1300    0.0003   11.3318 ^ u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          11.3318   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [22 clock network lines]
                       0.0576    0.0008   12.2883 ^ u_core.u_fire_serializer.beat_data[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   12.0383   clock uncertainty
                                 0.1636   12.2019   clock reconvergence pessimism
                                -0.3487   11.8532   library setup time
                                          11.8532   data required time
                                           0.5214   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: rx_data[2] (input port clocked by rx_clk)
   Endpoint: u_core.u_rx_frontend.data_q[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by rx_clk)
   Path Group: rx_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock rx_clk (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 4.5000    4.5000 v input external delay
        2  232.1410    0.1871    0.1499    4.6499 v rx_data[2] (in)
        1    7.2129    0.1140    0.5026    5.1525 v u_pad_rx_data_2/p2c (sg13g2_IOPadIn)
        1    6.7446    0.0472    0.4369    5.5894 v hold18132/X (sg13g2_dlygate4sd3_1)
        1    5.3005    0.0428    0.4097    5.9991 v hold17699/X (sg13g2_dlygate4sd3_1)
        1    5.1629    0.0425    0.4063    6.4054 v hold18133/X (sg13g2_dlygate4sd3_1)
        1    8.4664    0.0524    0.4183    6.8237 v hold17668/X (sg13g2_dlygate4sd3_1)
        1   17.6854    0.0843    0.4568    7.2804 v hold18134/X (sg13g2_dlygate4sd3_1)
        1   31.1804    0.0287    0.1108    7.3912 v wire17658/X (sg13g2_buf_8)
        2   60.8993    0.2059    0.5611    7.9523 v hold17669/X (sg13g2_dlygate4sd3_1)
                       0.2061    0.0061    7.9584 v u_core.u_rx_frontend.data_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           7.9584   data arrival time

                                10.0000   10.0000   clock rx_clk (rise edge)
                                                    [9 clock network lines]
                       0.0467    0.0001   11.1428 ^ u_core.u_rx_frontend.data_q[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.8928   clock uncertainty
                                 0.0000   10.8928   clock reconvergence pessimism
                                -0.2552   10.6376   library setup time
                                          10.6376   data required time
                                           2.6792   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0390    0.0012    1.4211 ^ u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    7.6062    0.0283    0.1366    1.5576 v u_core.u_align_ctrl.fr_queue[131]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0284    0.0002    1.5578 v u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.5578   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0358    0.0027    1.6466 ^ u_core.u_align_ctrl.fr_queue[130]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.6966   clock uncertainty
                                -0.1035    1.5931   clock reconvergence pessimism
                                -0.0920    1.5012   library hold time
                                           1.5012   data required time
                                           0.0567   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0535    0.0014    2.2007 ^ u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2    8.9745    0.0459    0.2112    2.4119 v u_core.u_align_ctrl.fr_queue[60]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0460    0.0005    2.4124 v u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           2.4124   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [17 clock network lines]
                       0.0563    0.0017    2.5609 ^ u_core.u_align_ctrl.fw_queue[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.6109   clock uncertainty
                                -0.1403    2.4706   clock reconvergence pessimism
                                -0.1459    2.3246   library hold time
                                           2.3246   data required time
                                           0.0878   slack (MET)
