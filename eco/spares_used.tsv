# Spare cells used by the release 1.2 ECO, written by eco/patch.py
instance	cell	cluster	x_um	y_um	role	connections
spare_c21_dff_1	DFFHQNx1_ASAP7_75t_L	21	238.572	71.550	flop	CLK=clknet_leaf_651_clock_root_clk_core13643;D=eco_overflow_any_next;QN=eco_overflow_any_n
spare_c21_nor2_0	NOR2x1_ASAP7_75t_R	21	238.410	69.930	gate	A=_013331_;B=_013329_;Y=eco_overflow_any_next_0
spare_c21_nor3_1	NOR3x1_ASAP7_75t_R	21	238.680	72.360	gate	A=_013328_;B=_013326_;C=_013327_;Y=eco_overflow_any_next_1
spare_c21_nor3_0	NOR3x1_ASAP7_75t_R	21	238.680	70.200	gate	A=_013323_;B=_013324_;C=_013333_;Y=eco_overflow_any_next_2
spare_c20_nor3_1	NOR3x1_ASAP7_75t_R	20	208.224	71.280	gate	A=_013335_;B=_013337_;C=_013336_;Y=eco_overflow_any_next_3
spare_c20_nor3_0	NOR3x1_ASAP7_75t_R	20	207.144	72.360	gate	A=_013330_;B=_013332_;C=_013334_;Y=eco_overflow_any_next_4
spare_c21_nand3_1	NAND3x1_ASAP7_75t_R	21	237.978	71.550	gate	A=eco_overflow_any_next_2;B=eco_overflow_any_next_3;C=eco_overflow_any_next_4;Y=eco_overflow_any_next_5
spare_c13_nor3_0	NOR3x1_ASAP7_75t_R	13	238.680	44.820	gate	A=_013325_;B=_020923_;C=eco_overflow_any_next_5;Y=eco_overflow_any_next_6
spare_c21_nand3_0	NAND3x1_ASAP7_75t_R	21	238.680	71.820	gate	A=eco_overflow_any_next_0;B=eco_overflow_any_next_1;C=eco_overflow_any_next_6;Y=eco_overflow_any_next
spare_c13_inv_1	INVx2_ASAP7_75t_R	13	238.464	44.820	gate	A=_012350_;Y=eco_rdata10_next_8
spare_c21_nor2_1	NOR2x1_ASAP7_75t_R	21	239.274	70.200	gate	A=_039983_;B=_032663_;Y=eco_rdata10_next_9
spare_c21_inv_0	INVx2_ASAP7_75t_R	21	238.464	72.630	gate	A=eco_overflow_any_n;Y=eco_rdata10_next_10
spare_c13_nand3_0	NAND3x1_ASAP7_75t_R	13	238.302	44.010	gate	A=eco_rdata10_next_9;B=_037973_;C=eco_rdata10_next_10;Y=eco_rdata10_next_11
spare_c13_nand2_1	NAND2x1_ASAP7_75t_R	13	238.356	42.390	gate	A=eco_rdata10_next_8;B=eco_rdata10_next_11;Y=eco_rdata10_next
spare_c13_inv_0	INVx2_ASAP7_75t_R	13	239.328	42.390	gate	A=_012360_;Y=eco_rdata0_next_13
spare_c21_inv_1	INVx2_ASAP7_75t_R	21	237.114	71.280	gate	A=_037973_;Y=eco_rdata0_next_14
spare_c21_nor2_2	NOR2x1_ASAP7_75t_R	21	239.814	71.820	gate	A=_032663_;B=eco_rdata0_next_14;Y=eco_rdata0_next_15
spare_c13_nand3_1	NAND3x1_ASAP7_75t_R	13	238.680	42.930	gate	A=_037938_;B=_037956_;C=eco_rdata0_next_15;Y=eco_rdata0_next_16
spare_c13_nand2_0	NAND2x1_ASAP7_75t_R	13	239.004	42.390	gate	A=eco_rdata0_next_13;B=eco_rdata0_next_16;Y=eco_rdata0_next
spare_c31_inv_0	INVx2_ASAP7_75t_R	31	50.058	127.170	gate	A=_015627_;Y=eco_tap_dr28_next_18
spare_c31_inv_1	INVx2_ASAP7_75t_R	31	48.816	126.090	gate	A=_050699_;Y=eco_tap_dr28_next_19
spare_c31_nor2_1	NOR2x1_ASAP7_75t_R	31	49.140	125.820	gate	A=_050711_;B=eco_tap_dr28_next_19;Y=eco_tap_dr28_next_20
spare_c31_nor2_0	NOR2x1_ASAP7_75t_R	31	50.544	126.630	gate	A=eco_tap_dr28_next_18;B=eco_tap_dr28_next_20;Y=eco_tap_dr28_next
spare_c23_inv_0	INVx2_ASAP7_75t_R	23	49.248	99.630	gate	A=_015626_;Y=eco_tap_dr29_next_22
spare_c23_inv_1	INVx2_ASAP7_75t_R	23	49.194	96.930	gate	A=_050711_;Y=eco_tap_dr29_next_23
spare_c23_nand2_0	NAND2x1_ASAP7_75t_R	23	48.006	99.090	gate	A=eco_tap_dr29_next_23;B=_050699_;Y=eco_tap_dr29_next_24
spare_c23_nand2_1	NAND2x1_ASAP7_75t_R	23	49.140	97.200	gate	A=eco_tap_dr29_next_22;B=eco_tap_dr29_next_24;Y=eco_tap_dr29_next
