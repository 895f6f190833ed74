# Clock trees, routing and the final views

# Global-route capacity derating by layer, and the detailed router's last
# iteration. The platform's 0.25 is kept on every layer, since no layer went
# past 45% of its derated capacity in the first global route.
ROUTE_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
DRT_END_ITER ?= 64
export ROUTE_ADJUSTMENTS DRT_END_ITER

# The fixes on the global routes: tie nets with more loads than
# FIX_TIE_FANOUT get a tie cell for each load; slew and capacitance margin
# (percent) of their repair; clock leaves with an SS slew over
# CLOCK_SPLIT_SLEW ps on the global routes are split into groups of at most
# CLOCK_SPLIT_SINKS sinks
# The slew margin is 30%: against the extracted wires of run route-third,
# the global-route estimate of wire capacitance on nets of 5 to 20 fF was low
# by 6 to 10% at the median and by 23% at the 90th percentile, and the one
# net that kept slew misses after the 20% margin of run route-fourth (a
# BUFx10 with 26 loads) read 0.387 ns against the 0.32 ns limit.
FIX_TIE_FANOUT ?= 1
FIX_SLEW_MARGIN ?= 30
CLOCK_SPLIT_SLEW ?= 40
CLOCK_SPLIT_SINKS ?= 7
export FIX_TIE_FANOUT FIX_SLEW_MARGIN CLOCK_SPLIT_SLEW CLOCK_SPLIT_SINKS

# Extra hold margin (ps) of the input paths in the input hold passes, on top of
# their 10 ps. The clock at u_mark.post_seen_reg moved 17.6 ps against the
# port registers' mean from the fix stage's global routes to the extracted
# wires of run route-tenth, and its input path read -7.6 ps.
INPUT_HOLD_MARGIN ?= 15
export INPUT_HOLD_MARGIN

# Setup margin (ps) of the ECO's threshold swaps on the extracted wires
ECO_SETUP_MARGIN ?= 5
export ECO_SETUP_MARGIN

# Clocks whose leaves the ECO's first round trims on the extracted wires,
# ahead of its setup swaps; the later rounds trim none. Every split leaf of
# run route-fifteenth was below a window gate of clk_cfg.
ECO_CLOCK_TRIM_CLOCKS ?= clk_cfg

# Clock input buffer at each clock pin, and how far inside the die edge it
# sits. A BUFx16f drives the 120 to 250 um trunk to the tree's first branch
# point, where the DPU's BUFx4 drove it across half the die in release 1.0.
CLOCK_INPUT_BUFFER ?= BUFx16f_ASAP7_75t_L
CLOCK_INPUT_INSET ?= 4
export CLOCK_INPUT_BUFFER CLOCK_INPUT_INSET

# Window clock gate size, and the arrival window (ps) of the leaf trim. An
# ICGx3 drives the root buffer of its tree, which the tree builder may put
# 20 to 40 um away before the flow moves it beside the gate; on release 1.0's
# placement the gated trees then spread 57 ps against 73 ps with ICGx1.
CLOCK_GATE_CELL ?= ICGx3_ASAP7_75t_R
CLOCK_TRIM ?= 8
export CLOCK_GATE_CELL CLOCK_TRIM

# Where a macro covers the centre of a window gate's registers, the gate
# goes to a free point within CLOCK_GATE_REACH um of it, searched on a grid
# of CLOCK_GATE_STEP um, at least CLOCK_GATE_HALO um from every macro (the
# macros' row halo)
CLOCK_GATE_REACH ?= 60
CLOCK_GATE_STEP ?= 0.54
CLOCK_GATE_HALO ?= 1.08
export CLOCK_GATE_REACH CLOCK_GATE_STEP CLOCK_GATE_HALO

STAGE_DEPS := flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES) $(FLOW_LIB)/.unpacked
# Every routing session drops repeated global-route guides (flow/guides.tcl)
ROUTE_DEPS := flow/guides.tcl

.PHONY: cts grt route eco finish gds signoff-swaps-timing

cts: $(FLOW_OUT)/6_cts.odb
grt: $(FLOW_OUT)/7_grt.odb
route: $(FLOW_OUT)/8_drt.odb
eco: $(FLOW_OUT)/9_eco.odb
finish: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

# Clock trees
$(FLOW_OUT)/6_1_cts_tree.odb: $(FLOW_OUT)/5_place.odb flow/cts.tcl $(STAGE_DEPS)
	CTS_TREE=1 CTS_REPAIR= CTS_IN=5_place CTS_OUT=6_1_cts_tree CTS_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_1_cts_tree.log

# Hold repair in func, mbist, shift and capture, and a func report on the
# result. Shift and capture time the scan inputs and the chains' scan-in pins,
# which func and mbist hold constant. Setup is repaired in placement and again
# on the global routes.
$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_1_cts_tree.odb flow/cts.tcl $(STAGE_DEPS)
	CTS_TREE=0 CTS_REPAIR=hold CTS_IN=6_1_cts_tree CTS_OUT=6_2_cts_func_hold CTS_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_2_cts_func_hold.log
	CTS_TREE=0 CTS_REPAIR=hold CTS_IN=6_2_cts_func_hold CTS_OUT=6_3_cts_mbist_hold CTS_SDC=$(MBIST_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_3_cts_mbist_hold.log
	CTS_TREE=0 CTS_REPAIR=hold CTS_IN=6_3_cts_mbist_hold CTS_OUT=6_4_cts_shift_hold CTS_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_4_cts_shift_hold.log
	CTS_TREE=0 CTS_REPAIR=hold CTS_IN=6_4_cts_shift_hold CTS_OUT=6_cts CTS_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_5_cts_capture_hold.log
	CTS_TREE=0 CTS_REPAIR= CTS_IN=6_cts CTS_OUT= CTS_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/cts.tcl -log $(FLOW_OUT)/logs/6_6_cts_report.log

# Global route, with slew, capacitance and setup repair in func
$(FLOW_OUT)/7_1_grt_func_setup.odb: $(FLOW_OUT)/6_cts.odb flow/route.tcl $(ROUTE_DEPS) $(STAGE_DEPS)
	ROUTE_STEP=global ROUTE_REPAIR=setup ROUTE_IN=6_cts ROUTE_OUT=7_1_grt_func_setup ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_1_grt_func_setup.log

# Hold repair in func, mbist, shift and capture, a last setup repair in func
# for the endpoints that the first pass left, and a func report, each on the
# global routes. Setup is repaired in func only, because mbist times the
# same mark path and its own paths into the SRAMs have slack to spare.
$(FLOW_OUT)/7_grt.odb: $(FLOW_OUT)/7_1_grt_func_setup.odb flow/route.tcl $(ROUTE_DEPS) $(STAGE_DEPS)
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_1_grt_func_setup ROUTE_OUT=7_2_grt_func_hold ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_2_grt_func_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_2_grt_func_hold ROUTE_OUT=7_3_grt_mbist_hold ROUTE_SDC=$(MBIST_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_3_grt_mbist_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_3_grt_mbist_hold ROUTE_OUT=7_4_grt_shift_hold ROUTE_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_4_grt_shift_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_4_grt_shift_hold ROUTE_OUT=7_5_grt_capture_hold ROUTE_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_5_grt_capture_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=setup_final ROUTE_IN=7_5_grt_capture_hold ROUTE_OUT=7_grt ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_6_grt_func_setup_final.log
	ROUTE_STEP=report ROUTE_REPAIR= ROUTE_IN=7_grt ROUTE_OUT= ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_7_grt_report.log

# Fixes on the global routes: a tie cell for each load of a tie net, port
# buffers, split clock leaves, slew repair with signal wires estimated as M2
# and a setup pass in func; then hold in each mode, hold on the inputs with
# INPUT_HOLD_MARGIN more in each mode, a setup pass in capture
# and in shift, a last setup pass in func and a func report. The test-mode
# setup passes are here because in run route-sixth the reset input's path
# through the synchronizers' bypass and the reset tree, which the test modes
# bound to one core period from the port, missed by 79 ps in shift and
# capture at sign-off, after the last repair in those modes at placement.
$(FLOW_OUT)/7_fixed.odb: $(FLOW_OUT)/7_grt.odb flow/route_fix.tcl flow/route.tcl $(ROUTE_DEPS) $(STAGE_DEPS)
	FIX_STEP=edit FIX_IN=7_grt FIX_OUT=7_8_grt_edits FIX_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route_fix.tcl -log $(FLOW_OUT)/logs/7_8_grt_edits.log
	FIX_STEP=repair FIX_IN=7_8_grt_edits FIX_OUT=7_8_grt_fixes FIX_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route_fix.tcl -log $(FLOW_OUT)/logs/7_8_grt_fixes.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_8_grt_fixes ROUTE_OUT=7_9_fixed_func_hold ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_9_fixed_func_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_9_fixed_func_hold ROUTE_OUT=7_10_fixed_mbist_hold ROUTE_SDC=$(MBIST_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_10_fixed_mbist_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_10_fixed_mbist_hold ROUTE_OUT=7_11_fixed_shift_hold ROUTE_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_11_fixed_shift_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=hold ROUTE_IN=7_11_fixed_shift_hold ROUTE_OUT=7_12_fixed_capture_hold ROUTE_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_12_fixed_capture_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=input_hold ROUTE_IN=7_12_fixed_capture_hold ROUTE_OUT=7_12_fixed_func_input_hold ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_12_fixed_func_input_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=input_hold ROUTE_IN=7_12_fixed_func_input_hold ROUTE_OUT=7_12_fixed_mbist_input_hold ROUTE_SDC=$(MBIST_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_12_fixed_mbist_input_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=input_hold ROUTE_IN=7_12_fixed_mbist_input_hold ROUTE_OUT=7_12_fixed_shift_input_hold ROUTE_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_12_fixed_shift_input_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=input_hold ROUTE_IN=7_12_fixed_shift_input_hold ROUTE_OUT=7_12_fixed_capture_input_hold ROUTE_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_12_fixed_capture_input_hold.log
	ROUTE_STEP=repair ROUTE_REPAIR=setup_final ROUTE_IN=7_12_fixed_capture_input_hold ROUTE_OUT=7_13_fixed_capture_setup ROUTE_SDC=$(CAPTURE_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_13_fixed_capture_setup.log
	ROUTE_STEP=repair ROUTE_REPAIR=setup_final ROUTE_IN=7_13_fixed_capture_setup ROUTE_OUT=7_13_fixed_shift_setup ROUTE_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_13_fixed_shift_setup.log
	ROUTE_STEP=repair ROUTE_REPAIR=setup_final ROUTE_IN=7_13_fixed_shift_setup ROUTE_OUT=7_fixed ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_13_fixed_setup_final.log
	ROUTE_STEP=report ROUTE_REPAIR= ROUTE_IN=7_fixed ROUTE_OUT= ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/7_14_fixed_report.log

# Detailed route
$(FLOW_OUT)/8_drt.odb: $(FLOW_OUT)/7_fixed.odb flow/route.tcl $(ROUTE_DEPS)
	ROUTE_STEP=detail ROUTE_REPAIR= ROUTE_IN=7_fixed ROUTE_OUT=8_drt ROUTE_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/route.tcl -log $(FLOW_OUT)/logs/8_drt.log

# ECO on the routed database: setup repair by threshold swaps against the
# extracted wires in func, then in capture and in mbist, each round on the
# database that the round before swapped. The test modes bound the reset
# input's path through the synchronizers' bypass to one core period from the
# port, which func does not time (run route-sixth: -79.0 ps in shift and
# capture), and shift times the same path as capture. The SRAM write-data
# inputs are timed from the MBIST collars in mbist only. In run route-eighth
# synthesis still merged the collars' equal data registers, so one register in
# a log SRAM's collar drove the write data of SRAMs across the die, and that
# path read -9.1 ps on the global routes and -7.2 ps after the fix stage.
# Swaps change no wire, so every round reads the one extraction.
$(FLOW_OUT)/9_eco.odb: $(FLOW_OUT)/8_drt.odb flow/eco.tcl flow/eco_apply.py $(STAGE_DEPS)
	ECO_STEP=extract ECO_IN=8_drt ECO_OUT=9_eco ECO_SPEF=9_eco_in ECO_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/eco.tcl -log $(FLOW_OUT)/logs/9_1_eco_extract.log
	ECO_STEP=repair ECO_IN=8_drt ECO_OUT=9_eco_func ECO_SPEF=9_eco_in ECO_SDC=$(FUNC_SDC) ECO_CLOCK_TRIM_CLOCKS="$(ECO_CLOCK_TRIM_CLOCKS)" \
	  $(OPENROAD) flow/eco.tcl -log $(FLOW_OUT)/logs/9_2_eco_repair_func.log
	rm -f $(FLOW_OUT)/9_eco_func.odb $@
	ECO_IN=8_drt ECO_OUT=9_eco_func $(OPENROAD_PY) flow/eco_apply.py 2>&1 | tee $(FLOW_OUT)/logs/9_3_eco_apply_func.log
	test -f $(FLOW_OUT)/9_eco_func.odb
	ECO_STEP=repair ECO_IN=9_eco_func ECO_OUT=9_eco_capture ECO_SPEF=9_eco_in ECO_SDC=$(CAPTURE_SDC) ECO_CLOCK_TRIM_CLOCKS= \
	  $(OPENROAD) flow/eco.tcl -log $(FLOW_OUT)/logs/9_4_eco_repair_capture.log
	rm -f $(FLOW_OUT)/9_eco_capture.odb
	ECO_IN=9_eco_func ECO_OUT=9_eco_capture $(OPENROAD_PY) flow/eco_apply.py 2>&1 | tee $(FLOW_OUT)/logs/9_5_eco_apply_capture.log
	test -f $(FLOW_OUT)/9_eco_capture.odb
	ECO_STEP=repair ECO_IN=9_eco_capture ECO_OUT=9_eco ECO_SPEF=9_eco_in ECO_SDC=$(MBIST_SDC) ECO_CLOCK_TRIM_CLOCKS= \
	  $(OPENROAD) flow/eco.tcl -log $(FLOW_OUT)/logs/9_6_eco_repair_mbist.log
	ECO_IN=9_eco_capture ECO_OUT=9_eco $(OPENROAD_PY) flow/eco_apply.py 2>&1 | tee $(FLOW_OUT)/logs/9_7_eco_apply_mbist.log
	test -f $@

# Sign-off ECO on the routed database: the threshold swaps listed in
# flow/signoff_swaps.txt, chosen from sign-off's own paths and parasitics,
# which the flow's rounds above do not read. Swaps change no wire.
$(FLOW_OUT)/9_swaps.odb: $(FLOW_OUT)/9_eco.odb flow/signoff_swaps.txt flow/eco_apply.py
	grep -v '^#' flow/signoff_swaps.txt > $(FLOW_OUT)/9_swaps_swaps.txt
	rm -f $@
	ECO_IN=9_eco ECO_OUT=9_swaps $(OPENROAD_PY) flow/eco_apply.py 2>&1 | tee $(FLOW_OUT)/logs/9_8_eco_apply_signoff.log
	test -f $@

# Timing of those swaps on a database and a sign-off run's parasitics, in
# each mode, with one corner a session: make signoff-swaps-timing
# SWAPS_DB=... SWAPS_PARASITICS=<run>/parasitics
SWAPS_DB ?= $(FLOW_OUT)/final.odb
SWAPS_PARASITICS ?= build/signoff-full/parasitics
SWAPS_CORNERS ?= SS FF
signoff-swaps-timing:
	@for corner in $(SWAPS_CORNERS); do for sdc in $(FUNC_SDC) $(MBIST_SDC) $(SHIFT_SDC) $(CAPTURE_SDC); do \
	  SWAPS_DB=$(SWAPS_DB) SWAPS_CORNER=$$corner SWAPS_SPEF=$(SWAPS_PARASITICS)/$$corner.spef SWAPS_SDC=$$sdc \
	    $(OPENROAD) flow/signoff_swaps.tcl > $(FLOW_OUT)/logs/signoff_swaps.log 2>&1; \
	  grep '^signoff-swaps:' $(FLOW_OUT)/logs/signoff_swaps.log; \
	  grep -q '^signoff-swaps: after mode' $(FLOW_OUT)/logs/signoff_swaps.log || \
	    { echo "FAIL signoff-swaps-timing: no timing after the swaps, see $(FLOW_OUT)/logs/signoff_swaps.log"; exit 1; }; \
	done; done

# Fill, final database, netlist and parasitics, with a report in each mode
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/9_swaps.odb flow/finish.tcl $(STAGE_DEPS)
	FINISH_IN=9_swaps FINISH_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/finish.tcl -log $(FLOW_OUT)/logs/10_final_func.log
	for sdc in $(MBIST_SDC) $(SHIFT_SDC) $(CAPTURE_SDC); do \
	  FINISH_IN=final FINISH_SDC=$$sdc \
	    $(OPENROAD) flow/finish.tcl -log $(FLOW_OUT)/logs/10_final_$$(basename $$sdc .sdc).log || exit 1; \
	done

# Stream out with the kit's cell layouts
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	rm -f $@
	klayout -zz -r flow/gds.py 2>&1 | tee $(FLOW_OUT)/logs/11_gds.log
	test -f $@
