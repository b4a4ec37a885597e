Worst paths of the phase cap layout
===================================

This record holds the worst setup and hold path of each mode in the sign-off run at ``build/signoff/record16`` (signoff 1.6d, verdict FAIL). Setup is shown at the slow corner and hold at the fast corner, and each is shown again at the typical corner. Every excerpt is cut from the session's own setup or hold report, which lists the 5 worst paths of each path group. The clock network ahead of the launching and the capturing pin is folded into one line, and a data path that would make the excerpt longer than 40 lines keeps its first and last cells.

You regenerate it with ``python3 flow/scripts/worst_paths.py build/signoff/record16 runs/worst_paths_phase_cap_1_2.rst --title 'Worst paths of the phase cap layout'``. The script fails if a report is missing or cannot be read, or if its worst path differs from the worst slack that the session and the run's figures record. The run's other timing checks (pulse width, slew, capacitance, fanout and the exceptions) are not shown here.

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
     - 0.9038
     - ``u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_``
     - ``u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell``
   * - func
     - setup
     - typ_1p20V_25C
     - 2.1785
     - ``scan_lockup_6``
     - ``u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_``
   * - func
     - hold
     - fast_1p32V_m40C
     - 0.0187
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``
   * - func
     - hold
     - typ_1p20V_25C
     - 0.0730
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``
   * - shift
     - setup
     - slow_1p08V_125C
     - 2.6153
     - ``rst_n``
     - ``u_core.u_align_ctrl.slot_tag[46]$_DFFE_PN0P_``
   * - shift
     - setup
     - typ_1p20V_25C
     - 4.9164
     - ``rst_n``
     - ``u_core.u_align_ctrl.slot_tag[45]$_DFFE_PN0P_``
   * - shift
     - hold
     - fast_1p32V_m40C
     - 0.0187
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``
   * - shift
     - hold
     - typ_1p20V_25C
     - 0.0730
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``
   * - mbist
     - setup
     - slow_1p08V_125C
     - 0.9038
     - ``u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_``
     - ``u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell``
   * - mbist
     - setup
     - typ_1p20V_25C
     - 2.1785
     - ``scan_lockup_6``
     - ``u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_``
   * - mbist
     - hold
     - fast_1p32V_m40C
     - 0.0187
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``
   * - mbist
     - hold
     - typ_1p20V_25C
     - 0.0730
     - ``u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_``
     - ``u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_``

func
----

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell (rising clock gating-check end-point clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0532    0.0004    4.0649 ^ u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
        3  141.1120    0.4616    0.7013    4.7662 ^ u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        1    4.4540    0.1255    0.2711    5.0373 v _46374_/Y (sg13g2_a21oi_1)
        1   97.6596    0.2614    0.3442    5.3815 v place16598/X (sg13g2_buf_2)
        2   14.5518    0.2406    0.3062    5.6877 ^ _46380_/Y (sg13g2_nor2b_1)
        5   26.3070    0.2782    0.3510    6.0387 v _46387_/Y (sg13g2_nand2_1)
        1   10.5397    0.1324    0.1808    6.2195 ^ _65392_/Y (sg13g2_nor2_2)
        2  133.6428    0.1264    0.2158    6.4353 ^ rebuffer20507/X (sg13g2_buf_8)
        8   67.2612    0.2207    0.3485    6.7838 ^ place14652/X (sg13g2_buf_2)
        8   66.5130    0.2200    0.3513    7.1351 ^ place14651/X (sg13g2_buf_2)
        7  118.5533    0.3844    0.4534    7.5885 ^ place14650/X (sg13g2_buf_2)
        6   55.3513    0.1863    0.4173    8.0058 ^ place14644/X (sg13g2_buf_2)
        5   52.6942    0.1770    0.3030    8.3088 ^ place14643/X (sg13g2_buf_2)
        8   35.8584    0.2350    0.3197    8.6285 ^ place14642/X (sg13g2_buf_1)
        2   75.2230    0.2560    0.3674    8.9959 ^ _69912_/X (sg13g2_a21o_2)
                       0.2565    0.0086    9.0046 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                                           9.0046   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [6 clock network lines]
                       0.1704    0.0624   10.1273 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                                -0.2500    9.8773   clock uncertainty
                                 0.2209   10.0982   clock reconvergence pessimism
                                -0.1898    9.9084   library setup time
                                           9.9084   data required time
                                           0.9038   slack (MET)

func, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_6 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [22 clock network lines]
                       0.0213    0.0004    7.0607 v scan_lockup_6/GATE_N (sg13g2_dllrq_1)
        1   11.3275    0.0593    0.2542    7.3150 ^ scan_lockup_6/Q (sg13g2_dllrq_1)
        1   19.7303    0.0249    0.0876    7.4026 ^ wire18937/X (sg13g2_buf_8)
        1   97.4917    0.1099    0.1450    7.5476 ^ wire20005/X (sg13g2_buf_4)
        1   50.3637    0.0406    0.1507    7.6982 ^ wire18936/X (sg13g2_buf_8)
        1   61.9544    0.0436    0.1014    7.7997 ^ wire18935/X (sg13g2_buf_8)
        1   79.2808    0.0528    0.1124    7.9121 ^ wire18934/X (sg13g2_buf_8)
        1   72.1337    0.0495    0.1171    8.0292 ^ wire18933/X (sg13g2_buf_8)
        2   94.2476    0.0605    0.1213    8.1505 ^ wire18932/X (sg13g2_buf_8)
                       0.0731    0.0218    8.1723 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           8.1723   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0273    0.0008   10.7212 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4712   clock uncertainty
                                 0.0833   10.5545   clock reconvergence pessimism
                                -0.2036   10.3509   library setup time
                                          10.3509   data required time
                                           2.1785   slack (MET)

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0498    0.0028    1.4795 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.3983    0.0401    0.1510    1.6304 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0401    0.0007    1.6311 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           1.6311   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0398    0.0037    1.7721 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.8221   clock uncertainty
                                -0.1161    1.7060   clock reconvergence pessimism
                                -0.0936    1.6124   library hold time
                                           1.6124   data required time
                                           0.0187   slack (MET)

func, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0782    0.0028    2.2960 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.2152    0.0587    0.2342    2.5302 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0587    0.0006    2.5308 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           2.5308   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0605    0.0038    2.7357 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.7857   clock uncertainty
                                -0.1795    2.6062   clock reconvergence pessimism
                                -0.1484    2.4578   library hold time
                                           2.4578   data required time
                                           0.0730   slack (MET)

shift
-----

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_align_ctrl.slot_tag[46]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        1   42.8507    0.1516    0.1595    0.4569 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        2   57.8126    0.1923    0.2830    0.7399 ^ place18437/X (sg13g2_buf_2)
        5   80.3948    0.2636    0.3721    1.1120 ^ place18436/X (sg13g2_buf_2)
        2    7.8931    0.1858    0.2156    1.3276 v _69700_/Y (sg13g2_nand2_1)
        1   10.1011    0.2454    0.1608    1.4884 ^ _69701_/Y (sg13g2_o21ai_1)
        4  154.6367    0.1443    0.2847    1.7731 ^ place16476/X (sg13g2_buf_8)
        4   99.0162    0.0995    0.2316    2.0047 ^ wire18547/X (sg13g2_buf_8)
        6   53.9295    0.3471    0.3766    2.3813 ^ place16146/X (sg13g2_buf_1)
        8  137.3988    0.2315    0.4467    2.8280 ^ place16145/X (sg13g2_buf_4)
        1   70.9957    0.1397    0.3361    3.1641 ^ place16144/X (sg13g2_buf_4)
        1  105.3817    0.1821    0.3234    3.4875 ^ wire19735/X (sg13g2_buf_4)
        6   94.2099    0.0953    0.2564    3.7439 ^ wire18489/X (sg13g2_buf_8)
        6   55.1622    0.3536    0.3748    4.1187 ^ place16127/X (sg13g2_buf_1)
        4   20.1510    0.1429    0.3018    4.4205 ^ place16126/X (sg13g2_buf_1)
        8   49.8474    0.3217    0.3673    4.7878 ^ place16122/X (sg13g2_buf_1)
        6   34.6626    0.2283    0.3626    5.1504 ^ place16121/X (sg13g2_buf_1)
        8   54.7140    0.3522    0.4192    5.5695 ^ place16120/X (sg13g2_buf_1)
                       0.3523    0.0047    5.5742 ^ u_core.u_align_ctrl.slot_tag[46]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.5742   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.3205    8.1895   library recovery time
                                           8.1895   data required time
                                           2.6153   slack (MET)

shift, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 10 paths in the report.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_align_ctrl.slot_tag[45]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        2  241.5590    0.2553    0.1887    0.1887 ^ rst_n (in)
        1   38.6887    0.0912    0.0975    0.2863 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        2   52.1308    0.1136    0.1662    0.4524 ^ place18437/X (sg13g2_buf_2)
        5   75.4354    0.1612    0.2222    0.6746 ^ place18436/X (sg13g2_buf_2)
        2    8.0426    0.1138    0.1343    0.8089 v _69700_/Y (sg13g2_nand2_1)
        1   10.4415    0.1646    0.1008    0.9097 ^ _69701_/Y (sg13g2_o21ai_1)
        4  142.0701    0.0876    0.1720    1.0817 ^ place16476/X (sg13g2_buf_8)
        4   91.3594    0.0595    0.1451    1.2268 ^ wire18547/X (sg13g2_buf_8)
        6   51.9218    0.2154    0.2299    1.4567 ^ place16146/X (sg13g2_buf_1)
        8  125.9097    0.1392    0.2637    1.7203 ^ place16145/X (sg13g2_buf_4)
        1   64.0085    0.0840    0.2044    1.9247 ^ place16144/X (sg13g2_buf_4)
        1   95.5135    0.1084    0.1918    2.1165 ^ wire19735/X (sg13g2_buf_4)
        6   86.3555    0.0581    0.1605    2.2770 ^ wire18489/X (sg13g2_buf_8)
        6   53.1299    0.2213    0.2270    2.5041 ^ place16127/X (sg13g2_buf_1)
        4   20.3042    0.0927    0.1819    2.6860 ^ place16126/X (sg13g2_buf_1)
        8   50.3599    0.2092    0.2327    2.9186 ^ place16122/X (sg13g2_buf_1)
        6   35.2363    0.1498    0.2249    3.1435 ^ place16121/X (sg13g2_buf_1)
        8   55.1148    0.2284    0.2635    3.4071 ^ place16120/X (sg13g2_buf_1)
                       0.2286    0.0050    3.4121 ^ u_core.u_align_ctrl.slot_tag[45]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                           3.4121   data arrival time

                                 8.5100    8.5100   max_delay
                                -0.1815    8.3285   library recovery time
                                           8.3285   data required time
                                           4.9164   slack (MET)

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0498    0.0028    1.4795 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.3983    0.0401    0.1510    1.6304 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0401    0.0007    1.6311 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           1.6311   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0398    0.0037    1.7721 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.8221   clock uncertainty
                                -0.1161    1.7060   clock reconvergence pessimism
                                -0.0936    1.6124   library hold time
                                           1.6124   data required time
                                           0.0187   slack (MET)

shift, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 5 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0782    0.0028    2.2960 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.2152    0.0587    0.2341    2.5302 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0587    0.0006    2.5308 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           2.5308   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0605    0.0038    2.7357 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.7857   clock uncertainty
                                -0.1795    2.6062   clock reconvergence pessimism
                                -0.1484    2.4578   library hold time
                                           2.4578   data required time
                                           0.0730   slack (MET)

mbist
-----

mbist, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell (rising clock gating-check end-point clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0532    0.0004    4.0649 ^ u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
        3  141.1120    0.4616    0.7013    4.7662 ^ u_core.u_fire_serializer.frame_pending$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        1    4.4540    0.1255    0.2711    5.0373 v _46374_/Y (sg13g2_a21oi_1)
        1   97.6596    0.2614    0.3442    5.3815 v place16598/X (sg13g2_buf_2)
        2   14.5518    0.2406    0.3062    5.6877 ^ _46380_/Y (sg13g2_nor2b_1)
        5   26.3070    0.2782    0.3510    6.0387 v _46387_/Y (sg13g2_nand2_1)
        1   10.5397    0.1324    0.1808    6.2195 ^ _65392_/Y (sg13g2_nor2_2)
        2  133.6428    0.1264    0.2158    6.4353 ^ rebuffer20507/X (sg13g2_buf_8)
        8   67.2612    0.2207    0.3485    6.7838 ^ place14652/X (sg13g2_buf_2)
        8   66.5130    0.2200    0.3513    7.1351 ^ place14651/X (sg13g2_buf_2)
        7  118.5533    0.3844    0.4534    7.5885 ^ place14650/X (sg13g2_buf_2)
        6   55.3513    0.1863    0.4173    8.0058 ^ place14644/X (sg13g2_buf_2)
        5   52.6942    0.1770    0.3030    8.3088 ^ place14643/X (sg13g2_buf_2)
        8   35.8584    0.2350    0.3197    8.6285 ^ place14642/X (sg13g2_buf_1)
        2   75.2230    0.2560    0.3674    8.9959 ^ _69912_/X (sg13g2_a21o_2)
                       0.2565    0.0086    9.0046 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                                           9.0046   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [6 clock network lines]
                       0.1704    0.0624   10.1273 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[2].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                                -0.2500    9.8773   clock uncertainty
                                 0.2209   10.0982   clock reconvergence pessimism
                                -0.1898    9.9084   library setup time
                                           9.9084   data required time
                                           0.9038   slack (MET)

mbist, setup at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 25 paths in the report.

.. code-block:: text

   Startpoint: scan_lockup_6 (negative level-sensitive latch clocked by sys_clk)
   Endpoint: u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 4.2550    4.2550   clock sys_clk (fall edge)
                                                    [22 clock network lines]
                       0.0213    0.0004    7.0607 v scan_lockup_6/GATE_N (sg13g2_dllrq_1)
        1   11.3275    0.0593    0.2542    7.3150 ^ scan_lockup_6/Q (sg13g2_dllrq_1)
        1   19.7303    0.0249    0.0876    7.4026 ^ wire18937/X (sg13g2_buf_8)
        1   97.4917    0.1099    0.1450    7.5476 ^ wire20005/X (sg13g2_buf_4)
        1   50.3637    0.0406    0.1507    7.6982 ^ wire18936/X (sg13g2_buf_8)
        1   61.9544    0.0436    0.1014    7.7997 ^ wire18935/X (sg13g2_buf_8)
        1   79.2808    0.0528    0.1124    7.9121 ^ wire18934/X (sg13g2_buf_8)
        1   72.1337    0.0495    0.1171    8.0292 ^ wire18933/X (sg13g2_buf_8)
        2   94.2476    0.0605    0.1213    8.1505 ^ wire18932/X (sg13g2_buf_8)
                       0.0731    0.0218    8.1723 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           8.1723   data arrival time

                                 8.5100    8.5100   clock sys_clk (rise edge)
                                                    [23 clock network lines]
                       0.0273    0.0008   10.7212 ^ u_core.u_fire_serializer.u_cap_decide.g_balance[1].balance[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4712   clock uncertainty
                                 0.0833   10.5545   clock reconvergence pessimism
                                -0.2036   10.3509   library setup time
                                          10.3509   data required time
                                           2.1785   slack (MET)

mbist, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0498    0.0028    1.4795 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.3983    0.0401    0.1510    1.6304 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0401    0.0007    1.6311 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           1.6311   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0398    0.0037    1.7721 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.8221   clock uncertainty
                                -0.1161    1.7060   clock reconvergence pessimism
                                -0.0936    1.6124   library hold time
                                           1.6124   data required time
                                           0.0187   slack (MET)

mbist, hold at typ_1p20V_25C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst of 20 paths in the report.

.. code-block:: text

   Startpoint: u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [18 clock network lines]
                       0.0782    0.0028    2.2960 ^ u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   13.2152    0.0587    0.2342    2.5302 v u_core.u_align_ctrl.ar_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0587    0.0006    2.5308 v u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           2.5308   data arrival time

                                 0.0000    0.0000   clock sys_clk (rise edge)
                                                    [20 clock network lines]
                       0.0605    0.0038    2.7357 ^ u_core.u_align_ctrl.fw_odd_fill[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.7857   clock uncertainty
                                -0.1795    2.6062   clock reconvergence pessimism
                                -0.1484    2.4578   library hold time
                                           2.4578   data required time
                                           0.0730   slack (MET)
