Spare cells of the release 1.2 ECO
==================================

This list is written by ``eco/patch_doc.py`` from the report of ``eco/patch.py`` on the rebuilt
release 1.1 database (``make eco-patch-doc``). Places are the cell centres in microns. Every input
of a used gate carries logic, so no used gate keeps a tied input, and the tie cells keep their role.

.. list-table::
   :header-rows: 1
   :widths: 18 16 6 14 26 40

   * - Instance
     - Cell
     - Cluster
     - Place (um)
     - Purpose
     - Connections
   * - ``spare_c21_dff_1``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 21
     - 239.1, 71.7
     - OVERFLOW_ANY register (STATUS[10]), clocked from its clk_core leaf
     - ``CLK=clknet_leaf_651_clock_root_clk_core13643``, ``D=eco_overflow_any_next``, ``QN=eco_overflow_any_n``
   * - ``spare_c21_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 21
     - 238.6, 70.1
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013331_``, ``B=_013329_``, ``Y=eco_overflow_any_next_0``
   * - ``spare_c21_nor3_1``
     - ``NOR3x1_ASAP7_75t_R``
     - 21
     - 239.0, 72.5
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013328_``, ``B=_013326_``, ``C=_013327_``, ``Y=eco_overflow_any_next_1``
   * - ``spare_c21_nor3_0``
     - ``NOR3x1_ASAP7_75t_R``
     - 21
     - 239.0, 70.3
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013323_``, ``B=_013324_``, ``C=_013333_``, ``Y=eco_overflow_any_next_2``
   * - ``spare_c20_nor3_1``
     - ``NOR3x1_ASAP7_75t_R``
     - 20
     - 208.5, 71.4
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013335_``, ``B=_013337_``, ``C=_013336_``, ``Y=eco_overflow_any_next_3``
   * - ``spare_c20_nor3_0``
     - ``NOR3x1_ASAP7_75t_R``
     - 20
     - 207.4, 72.5
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013330_``, ``B=_013332_``, ``C=_013334_``, ``Y=eco_overflow_any_next_4``
   * - ``spare_c21_nand3_1``
     - ``NAND3x1_ASAP7_75t_R``
     - 21
     - 238.3, 71.7
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=eco_overflow_any_next_2``, ``B=eco_overflow_any_next_3``, ``C=eco_overflow_any_next_4``, ``Y=eco_overflow_any_next_5``
   * - ``spare_c13_nor3_0``
     - ``NOR3x1_ASAP7_75t_R``
     - 13
     - 239.0, 45.0
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=_013325_``, ``B=_020923_``, ``C=eco_overflow_any_next_5``, ``Y=eco_overflow_any_next_6``
   * - ``spare_c21_nand3_0``
     - ``NAND3x1_ASAP7_75t_R``
     - 21
     - 239.0, 72.0
     - OVERFLOW_ANY next state, the OR of the 16 flags' next states
     - ``A=eco_overflow_any_next_0``, ``B=eco_overflow_any_next_1``, ``C=eco_overflow_any_next_6``, ``Y=eco_overflow_any_next``
   * - ``spare_c13_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 13
     - 238.6, 45.0
     - axil_rdata[10] takes OVERFLOW_ANY when STATUS is read
     - ``A=_012350_``, ``Y=eco_rdata10_next_8``
   * - ``spare_c21_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 21
     - 239.4, 70.3
     - axil_rdata[10] takes OVERFLOW_ANY when STATUS is read
     - ``A=_039983_``, ``B=_032663_``, ``Y=eco_rdata10_next_9``
   * - ``spare_c21_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 21
     - 238.6, 72.8
     - axil_rdata[10] takes OVERFLOW_ANY when STATUS is read
     - ``A=eco_overflow_any_n``, ``Y=eco_rdata10_next_10``
   * - ``spare_c13_nand3_0``
     - ``NAND3x1_ASAP7_75t_R``
     - 13
     - 238.6, 44.1
     - axil_rdata[10] takes OVERFLOW_ANY when STATUS is read
     - ``A=eco_rdata10_next_9``, ``B=_037973_``, ``C=eco_rdata10_next_10``, ``Y=eco_rdata10_next_11``
   * - ``spare_c13_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 13
     - 238.5, 42.5
     - axil_rdata[10] takes OVERFLOW_ANY when STATUS is read
     - ``A=eco_rdata10_next_8``, ``B=eco_rdata10_next_11``, ``Y=eco_rdata10_next``
   * - ``spare_c13_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 13
     - 239.4, 42.5
     - axil_rdata[0] takes 1 when ID is read
     - ``A=_012360_``, ``Y=eco_rdata0_next_13``
   * - ``spare_c21_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 21
     - 237.2, 71.4
     - axil_rdata[0] takes 1 when ID is read
     - ``A=_037973_``, ``Y=eco_rdata0_next_14``
   * - ``spare_c21_nor2_2``
     - ``NOR2x1_ASAP7_75t_R``
     - 21
     - 240.0, 72.0
     - axil_rdata[0] takes 1 when ID is read
     - ``A=_032663_``, ``B=eco_rdata0_next_14``, ``Y=eco_rdata0_next_15``
   * - ``spare_c13_nand3_1``
     - ``NAND3x1_ASAP7_75t_R``
     - 13
     - 239.0, 43.1
     - axil_rdata[0] takes 1 when ID is read
     - ``A=_037938_``, ``B=_037956_``, ``C=eco_rdata0_next_15``, ``Y=eco_rdata0_next_16``
   * - ``spare_c13_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 13
     - 239.2, 42.5
     - axil_rdata[0] takes 1 when ID is read
     - ``A=eco_rdata0_next_13``, ``B=eco_rdata0_next_16``, ``Y=eco_rdata0_next``
   * - ``spare_c31_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 31
     - 50.2, 127.3
     - TAP data register bit 28 takes 0 in Capture-DR with IDCODE
     - ``A=_015627_``, ``Y=eco_tap_dr28_next_18``
   * - ``spare_c31_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 31
     - 48.9, 126.2
     - TAP data register bit 28 takes 0 in Capture-DR with IDCODE
     - ``A=_050699_``, ``Y=eco_tap_dr28_next_19``
   * - ``spare_c31_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 31
     - 49.3, 126.0
     - TAP data register bit 28 takes 0 in Capture-DR with IDCODE
     - ``A=_050711_``, ``B=eco_tap_dr28_next_19``, ``Y=eco_tap_dr28_next_20``
   * - ``spare_c31_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 31
     - 50.7, 126.8
     - TAP data register bit 28 takes 0 in Capture-DR with IDCODE
     - ``A=eco_tap_dr28_next_18``, ``B=eco_tap_dr28_next_20``, ``Y=eco_tap_dr28_next``
   * - ``spare_c23_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 23
     - 49.4, 99.8
     - TAP data register bit 29 takes 1 in Capture-DR with IDCODE
     - ``A=_015626_``, ``Y=eco_tap_dr29_next_22``
   * - ``spare_c23_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 23
     - 49.3, 97.1
     - TAP data register bit 29 takes 1 in Capture-DR with IDCODE
     - ``A=_050711_``, ``Y=eco_tap_dr29_next_23``
   * - ``spare_c23_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 23
     - 48.2, 99.2
     - TAP data register bit 29 takes 1 in Capture-DR with IDCODE
     - ``A=eco_tap_dr29_next_23``, ``B=_050699_``, ``Y=eco_tap_dr29_next_24``
   * - ``spare_c23_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 23
     - 49.3, 97.3
     - TAP data register bit 29 takes 1 in Capture-DR with IDCODE
     - ``A=eco_tap_dr29_next_22``, ``B=eco_tap_dr29_next_24``, ``Y=eco_tap_dr29_next``
