Chinook-NCS pad list
====================

This list is generated from the final layout and must not be edited by hand. To write it again, run this from
the repository root, with the final ECO database as ``DB``::

   openroad -python -no_init -no_splash -exit flow/scripts/pad_list.py --db DB --out doc/pads.rst

With ``--check doc/pads.rst`` in place of ``--out`` the script compares this file with the layout and fails on
any difference.

Pad 1 is the lowest pad on the west side, next to the south-west corner. The count runs clockwise as seen from
above: up the west side, east along the north side, down the east side and west along the south side. Bond pad
centres are given from the lower left corner of the die. The columns ``func``, ``shift`` and ``mbist`` give what
each pin does in that mode (Chinook-NCS interface, sections Pins, Modes and Memory BIST).

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - instance
     - cell
     - net
     - dir
     - bond pad x, y (um)
     - func
     - shift
     - mbist
   * - 1
     - west
     - ``u_pad_rx_data_0``
     - ``sg13g2_IOPadIn``
     - ``rx_data[0]``
     - in
     - 105.0, 377.0
     - packet word bit 0
     - scan in, chain 0
     - unused
   * - 2
     - west
     - ``u_pad_rx_data_1``
     - ``sg13g2_IOPadIn``
     - ``rx_data[1]``
     - in
     - 105.0, 474.0
     - packet word bit 1
     - scan in, chain 1
     - unused
   * - 3
     - west
     - ``u_pad_rx_data_2``
     - ``sg13g2_IOPadIn``
     - ``rx_data[2]``
     - in
     - 105.0, 571.0
     - packet word bit 2
     - scan in, chain 2
     - unused
   * - 4
     - west
     - ``u_pad_rx_data_3``
     - ``sg13g2_IOPadIn``
     - ``rx_data[3]``
     - in
     - 105.0, 668.0
     - packet word bit 3
     - scan in, chain 3
     - unused
   * - 5
     - west
     - ``u_pad_rx_data_4``
     - ``sg13g2_IOPadIn``
     - ``rx_data[4]``
     - in
     - 105.0, 765.0
     - packet word bit 4
     - scan in, chain 4
     - unused
   * - 6
     - west
     - ``u_pad_rx_data_5``
     - ``sg13g2_IOPadIn``
     - ``rx_data[5]``
     - in
     - 105.0, 862.0
     - packet word bit 5
     - scan in, chain 5
     - unused
   * - 7
     - west
     - ``u_pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - 105.0, 959.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 8
     - west
     - ``u_pad_rx_data_6``
     - ``sg13g2_IOPadIn``
     - ``rx_data[6]``
     - in
     - 105.0, 1056.0
     - packet word bit 6
     - scan in, chain 6
     - unused
   * - 9
     - west
     - ``u_pad_rx_data_7``
     - ``sg13g2_IOPadIn``
     - ``rx_data[7]``
     - in
     - 105.0, 1153.0
     - packet word bit 7
     - scan in, chain 7
     - unused
   * - 10
     - west
     - ``u_pad_rx_clk``
     - ``sg13g2_IOPadIn``
     - ``rx_clk``
     - in
     - 105.0, 1250.0
     - link clock, 100 MHz
     - unused, ``sys_clk`` takes its place
     - link clock, 100 MHz
   * - 11
     - west
     - ``u_pad_rx_valid``
     - ``sg13g2_IOPadIn``
     - ``rx_valid``
     - in
     - 105.0, 1347.0
     - packet word valid
     - unused
     - low, no packets
   * - 12
     - west
     - ``u_pad_rx_data_8``
     - ``sg13g2_IOPadIn``
     - ``rx_data[8]``
     - in
     - 105.0, 1444.0
     - packet word bit 8
     - unused
     - unused
   * - 13
     - west
     - ``u_pad_rx_data_9``
     - ``sg13g2_IOPadIn``
     - ``rx_data[9]``
     - in
     - 105.0, 1541.0
     - packet word bit 9
     - unused
     - unused
   * - 14
     - west
     - ``u_pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - 105.0, 1638.0
     - core ground
     - core ground
     - core ground
   * - 15
     - west
     - ``u_pad_rx_data_10``
     - ``sg13g2_IOPadIn``
     - ``rx_data[10]``
     - in
     - 105.0, 1735.0
     - packet word bit 10
     - unused
     - unused
   * - 16
     - west
     - ``u_pad_rx_data_11``
     - ``sg13g2_IOPadIn``
     - ``rx_data[11]``
     - in
     - 105.0, 1832.0
     - packet word bit 11
     - unused
     - unused
   * - 17
     - west
     - ``u_pad_rx_data_12``
     - ``sg13g2_IOPadIn``
     - ``rx_data[12]``
     - in
     - 105.0, 1929.0
     - packet word bit 12
     - unused
     - unused
   * - 18
     - west
     - ``u_pad_rx_data_13``
     - ``sg13g2_IOPadIn``
     - ``rx_data[13]``
     - in
     - 105.0, 2026.0
     - packet word bit 13
     - unused
     - unused
   * - 19
     - west
     - ``u_pad_rx_data_14``
     - ``sg13g2_IOPadIn``
     - ``rx_data[14]``
     - in
     - 105.0, 2123.0
     - packet word bit 14
     - unused
     - unused
   * - 20
     - west
     - ``u_pad_rx_data_15``
     - ``sg13g2_IOPadIn``
     - ``rx_data[15]``
     - in
     - 105.0, 2220.0
     - packet word bit 15
     - unused
     - unused
   * - 21
     - north
     - ``u_pad_iovdd_n0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - 368.0, 2495.0
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 22
     - north
     - ``u_pad_phase_strobe_7``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[7]``
     - out
     - 456.0, 2495.0
     - strobe of phases 7 and 15
     - not observed
     - low
   * - 23
     - north
     - ``u_pad_phase_strobe_6``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[6]``
     - out
     - 544.0, 2495.0
     - strobe of phases 6 and 14
     - not observed
     - low
   * - 24
     - north
     - ``u_pad_phase_strobe_5``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[5]``
     - out
     - 632.0, 2495.0
     - strobe of phases 5 and 13
     - not observed
     - low
   * - 25
     - north
     - ``u_pad_phase_strobe_4``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[4]``
     - out
     - 720.0, 2495.0
     - strobe of phases 4 and 12
     - not observed
     - low
   * - 26
     - north
     - ``u_pad_vdd_n0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - 808.0, 2495.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 27
     - north
     - ``u_pad_iovss_n0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - 896.0, 2495.0
     - pad ground
     - pad ground
     - pad ground
   * - 28
     - north
     - ``u_pad_fire_data_23``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[23]``
     - out
     - 984.0, 2495.0
     - beat bit 23, between frames ``line_cycles[10]``
     - not observed
     - low
   * - 29
     - north
     - ``u_pad_fire_data_22``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[22]``
     - out
     - 1072.0, 2495.0
     - beat bit 22, between frames ``line_cycles[9]``
     - not observed
     - low
   * - 30
     - north
     - ``u_pad_fire_data_21``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[21]``
     - out
     - 1160.0, 2495.0
     - beat bit 21, between frames ``line_cycles[8]``
     - not observed
     - low
   * - 31
     - north
     - ``u_pad_fire_data_20``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[20]``
     - out
     - 1248.0, 2495.0
     - beat bit 20, between frames ``line_cycles[7]``
     - not observed
     - low
   * - 32
     - north
     - ``u_pad_iovdd_n1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - 1336.0, 2495.0
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 33
     - north
     - ``u_pad_fire_data_19``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[19]``
     - out
     - 1424.0, 2495.0
     - beat bit 19, between frames ``line_cycles[6]``
     - not observed
     - low
   * - 34
     - north
     - ``u_pad_fire_data_18``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[18]``
     - out
     - 1512.0, 2495.0
     - beat bit 18, between frames ``line_cycles[5]``
     - not observed
     - low
   * - 35
     - north
     - ``u_pad_fire_data_17``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[17]``
     - out
     - 1600.0, 2495.0
     - beat bit 17, between frames ``line_cycles[4]``
     - not observed
     - low
   * - 36
     - north
     - ``u_pad_fire_data_16``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[16]``
     - out
     - 1688.0, 2495.0
     - beat bit 16, between frames ``line_cycles[3]``
     - not observed
     - low
   * - 37
     - north
     - ``u_pad_vss_n0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - 1776.0, 2495.0
     - core ground
     - core ground
     - core ground
   * - 38
     - north
     - ``u_pad_fire_data_15``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[15]``
     - out
     - 1864.0, 2495.0
     - beat bit 15, between frames ``line_cycles[2]``
     - not observed
     - low
   * - 39
     - north
     - ``u_pad_fire_data_14``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[14]``
     - out
     - 1952.0, 2495.0
     - beat bit 14, between frames ``line_cycles[1]``
     - not observed
     - low
   * - 40
     - north
     - ``u_pad_fire_data_13``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[13]``
     - out
     - 2040.0, 2495.0
     - beat bit 13, between frames ``line_cycles[0]``
     - not observed
     - low
   * - 41
     - north
     - ``u_pad_fire_data_12``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[12]``
     - out
     - 2128.0, 2495.0
     - beat bit 12, between frames ``STATUS[12]`` (``SHEET_ACTIVE``)
     - not observed
     - low
   * - 42
     - north
     - ``u_pad_iovss_n1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - 2216.0, 2495.0
     - pad ground
     - pad ground
     - pad ground
   * - 43
     - east
     - ``u_pad_iovss_e0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - 2495.0, 2212.0
     - pad ground
     - pad ground
     - pad ground
   * - 44
     - east
     - ``u_pad_fire_data_11``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[11]``
     - out
     - 2495.0, 2120.0
     - beat bit 11, between frames ``STATUS[11]`` (``FAULT``)
     - not observed
     - low
   * - 45
     - east
     - ``u_pad_fire_data_10``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[10]``
     - out
     - 2495.0, 2028.0
     - beat bit 10, between frames ``STATUS[10]`` (``RX_OVERFLOW``)
     - not observed
     - low
   * - 46
     - east
     - ``u_pad_fire_data_9``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[9]``
     - out
     - 2495.0, 1936.0
     - beat bit 9, between frames ``STATUS[9]`` (``ENC_ERROR``)
     - not observed
     - low
   * - 47
     - east
     - ``u_pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - 2495.0, 1844.0
     - core ground
     - core ground
     - core ground
   * - 48
     - east
     - ``u_pad_fire_data_8``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[8]``
     - out
     - 2495.0, 1752.0
     - beat bit 8, between frames ``STATUS[8]`` (``OVERRUN``)
     - not observed
     - BIST fail, ``u_resid_ram``
   * - 49
     - east
     - ``u_pad_fire_data_7``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[7]``
     - out
     - 2495.0, 1660.0
     - beat bit 7, between frames ``STATUS[7]`` (``OFFSET_ERROR``)
     - scan out, chain 7
     - BIST fail, ``u_map_ram3``
   * - 50
     - east
     - ``u_pad_fire_data_6``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[6]``
     - out
     - 2495.0, 1568.0
     - beat bit 6, between frames ``STATUS[6]`` (``STAGGER_ERROR``)
     - scan out, chain 6
     - BIST fail, ``u_map_ram2``
   * - 51
     - east
     - ``u_pad_tx_clk``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_clk``
     - out
     - 2495.0, 1476.0
     - frame clock, ``sys_clk`` / 2 during a frame
     - not observed
     - low
   * - 52
     - east
     - ``u_pad_fire_data_5``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[5]``
     - out
     - 2495.0, 1384.0
     - beat bit 5, between frames ``STATUS[5]`` (``LINE_ORDER``)
     - scan out, chain 5
     - BIST fail, ``u_map_ram1``
   * - 53
     - east
     - ``u_pad_fire_data_4``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[4]``
     - out
     - 2495.0, 1292.0
     - beat bit 4, between frames ``STATUS[4]`` (``REFUSED``)
     - scan out, chain 4
     - BIST fail, ``u_map_ram0``
   * - 54
     - east
     - ``u_pad_fire_data_3``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[3]``
     - out
     - 2495.0, 1200.0
     - beat bit 3, between frames ``STATUS[3]`` (``MAP_CRC_ERROR``)
     - scan out, chain 3
     - BIST fail, ``u_align_ram1``
   * - 55
     - east
     - ``u_pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - 2495.0, 1108.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 56
     - east
     - ``u_pad_fire_data_2``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[2]``
     - out
     - 2495.0, 1016.0
     - beat bit 2, between frames ``STATUS[2]`` (``LINE_CRC_ERROR``)
     - scan out, chain 2
     - BIST fail, ``u_align_ram0``
   * - 57
     - east
     - ``u_pad_fire_data_1``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[1]``
     - out
     - 2495.0, 924.0
     - beat bit 1, between frames ``STATUS[1]`` (``HDR_ERROR``)
     - scan out, chain 1
     - BIST fail, any SRAM
   * - 58
     - east
     - ``u_pad_fire_data_0``
     - ``sg13g2_IOPadOut30mA``
     - ``fire_data[0]``
     - out
     - 2495.0, 832.0
     - beat bit 0, between frames ``STATUS[0]`` (``MAP_ERROR``)
     - scan out, chain 0
     - BIST done
   * - 59
     - east
     - ``u_pad_iovdd_e0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - 2495.0, 740.0
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 60
     - east
     - ``u_pad_phase_strobe_3``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[3]``
     - out
     - 2495.0, 648.0
     - strobe of phases 3 and 11
     - not observed
     - low
   * - 61
     - east
     - ``u_pad_phase_strobe_2``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[2]``
     - out
     - 2495.0, 556.0
     - strobe of phases 2 and 10
     - not observed
     - low
   * - 62
     - east
     - ``u_pad_phase_strobe_1``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[1]``
     - out
     - 2495.0, 464.0
     - strobe of phases 1 and 9
     - not observed
     - low
   * - 63
     - east
     - ``u_pad_phase_strobe_0``
     - ``sg13g2_IOPadOut30mA``
     - ``phase_strobe[0]``
     - out
     - 2495.0, 372.0
     - strobe of phases 0 and 8
     - not observed
     - low
   * - 64
     - south
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - 2184.0, 105.0
     - core ground
     - core ground
     - core ground
   * - 65
     - south
     - ``u_pad_mbist_en``
     - ``sg13g2_IOPadIn``
     - ``mbist_en``
     - in
     - 2048.0, 105.0
     - low
     - low
     - high, starts the test and holds the result
   * - 66
     - south
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - in
     - 1912.0, 105.0
     - low
     - high
     - low
   * - 67
     - south
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - 1776.0, 105.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
   * - 68
     - south
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - in
     - 1640.0, 105.0
     - low
     - high
     - low
   * - 69
     - south
     - ``u_pad_iovss_s0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - 1504.0, 105.0
     - pad ground
     - pad ground
     - pad ground
   * - 70
     - south
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - in
     - 1368.0, 105.0
     - reset, active low
     - high
     - high, reset before and after the test
   * - 71
     - south
     - ``u_pad_sys_clk``
     - ``sg13g2_IOPadIn``
     - ``sys_clk``
     - in
     - 1232.0, 105.0
     - system clock, 117.5 MHz
     - scan clock, 20 MHz
     - system clock, 117.5 MHz
   * - 72
     - south
     - ``u_pad_iovdd_s0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - 1096.0, 105.0
     - pad supply, 3.3 V
     - pad supply, 3.3 V
     - pad supply, 3.3 V
   * - 73
     - south
     - ``u_pad_fault_n``
     - ``sg13g2_IOPadIn``
     - ``fault_n``
     - in
     - 960.0, 105.0
     - drive-chip fault, active low
     - unused
     - high
   * - 74
     - south
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - 824.0, 105.0
     - core ground
     - core ground
     - core ground
   * - 75
     - south
     - ``u_pad_enc_b``
     - ``sg13g2_IOPadIn``
     - ``enc_b``
     - in
     - 688.0, 105.0
     - encoder phase B
     - unused
     - unused
   * - 76
     - south
     - ``u_pad_enc_a``
     - ``sg13g2_IOPadIn``
     - ``enc_a``
     - in
     - 552.0, 105.0
     - encoder phase A
     - unused
     - unused
   * - 77
     - south
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - 416.0, 105.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
