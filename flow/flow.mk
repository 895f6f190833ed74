# Physical flow through placement

FLOW_OUT ?= build/flow
DESIGN_JSON ?= design.json
COALESCE_DEPTH ?=
FLOW_THREADS ?= 8
SDC_DIR ?= constraints
FUNC_SDC ?= $(SDC_DIR)/func.sdc
MBIST_SDC ?= $(SDC_DIR)/mbist.sdc
CAPTURE_SDC ?= $(SDC_DIR)/capture.sdc
SHIFT_SDC ?= $(SDC_DIR)/shift.sdc
CI_MODES ?= func mbist shift capture

# Setup margins (ps) of the placement and global-route repairs, for the slack
# that the clock trees and the routed wires take later. With the layer RC
# fitted to the extracted wires of run route-fifth (flow/layer_rc.tcl), the
# global-route estimate of the 200 worst endpoints read at most 22 ps
# optimistic at the 90th percentile, so both global-route passes keep 25 ps.
SETUP_MARGIN_PLACE ?= 40
SETUP_MARGIN_GRT ?= 25
SETUP_MARGIN_GRT_FINAL ?= 25

# Load and wire-length limits of every slew repair. On the fitted M2 estimate
# (56 ohm and 0.19 fF a micron) a 120 um wire alone takes about 165 ps, half
# of the 320 ps slew limit, at its far end, which leaves the rest to the
# driver.
# Every slew miss of run route-fifth sat on a net of 25 or 34 loads spread
# over 55 to 100 um, or on a 5-load net of 150 um.
REPAIR_MAX_FANOUT ?= 20
REPAIR_MAX_WIRE ?= 120

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LIB := $(FLOW_OUT)/lib
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)

# Rerun synthesis when its parameters change
SYNTH_PARAMS := top=$(DESIGN_TOP) depth=$(COALESCE_DEPTH) files=$(DESIGN_FILES)
$(shell mkdir -p $(FLOW_OUT) && (echo '$(SYNTH_PARAMS)' | cmp -s - $(FLOW_OUT)/synth.params || echo '$(SYNTH_PARAMS)' > $(FLOW_OUT)/synth.params))

export FLOW_HOME FLOW_OUT FLOW_LIB FLOW_THREADS PLATFORM_DIR DESIGN_TOP DESIGN_FILES COALESCE_DEPTH FUNC_SDC MBIST_SDC CAPTURE_SDC SHIFT_SDC SETUP_MARGIN_PLACE SETUP_MARGIN_GRT SETUP_MARGIN_GRT_FINAL REPAIR_MAX_FANOUT REPAIR_MAX_WIRE

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PY := openroad -python -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := TMPDIR=/tmp yosys -q -l

.PHONY: synth synth-units floorplan pdn scan_swap scan_stitch spares place ir layout-image doc-image doc-image-routed ci-place flow-clean

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
scan_swap: $(FLOW_OUT)/4_scan_swap.odb
scan_stitch: $(FLOW_OUT)/5_2_scan_stitch.odb
spares: $(FLOW_OUT)/5_2_spares.odb
place: $(FLOW_OUT)/5_place.odb
ir: $(FLOW_OUT)/reports/ir.txt
layout-image: $(FLOW_OUT)/5_place.png

# Unpack the slow, typical and fast Liberty
# (the platform's releases, flow/liberty.mk)
$(FLOW_LIB)/.unpacked: flow/liberty.mk flow/icg_arcs.py
	rm -rf $(FLOW_LIB)
	mkdir -p $(FLOW_LIB)
	for group in $(LIBERTY_GROUPS); do \
	  for vt in $(LIBERTY_VTS); do \
	    for corner in $(LIBERTY_CORNERS); do \
	      base=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group%_*}_$${vt}_$${corner}_nldm_$${group#*_}.lib; \
	      name=$$(basename $$base); \
	      if [ -f $$base.gz ]; then gunzip -c $$base.gz > $(FLOW_LIB)/$$name; \
	      elif [ -f $$base ]; then cp $$base $(FLOW_LIB)/$$name; \
	      else echo "missing Liberty $$base" >&2; exit 1; fi; \
	    done; \
	  done; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(FLOW_LIB)/
	python3 flow/icg_arcs.py $(FLOW_LIB)/asap7sc7p5t_SEQ_*.lib
	touch $@

# Synthesis
$(FLOW_OUT)/1_synth.v: flow/synth.tcl flow/synth_report.py $(FLOW_OUT)/synth.params $(DESIGN_FILES) $(FLOW_LIB)/.unpacked
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(YOSYS) $(FLOW_OUT)/logs/1_synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $@ $(FLOW_OUT)/synth_stat.txt

# Standard cells by unit, from a synthesis that keeps the units apart until
# their cells are mapped
UNITS_OUT := $(FLOW_OUT)/units
synth-units: $(UNITS_OUT)/synth_units.txt
$(UNITS_OUT)/synth_units.txt: $(FLOW_OUT)/1_synth.v flow/synth_units.py
	mkdir -p $(UNITS_OUT)/logs
	SYNTH_UNITS=1 FLOW_OUT=$(UNITS_OUT) $(YOSYS) $(UNITS_OUT)/logs/synth_units.log -c flow/synth.tcl
	python3 flow/synth_units.py $(UNITS_OUT)/synth_units_cells.txt $(FLOW_OUT)/synth_stat.txt $@

# Floorplan, macros, pins, M7 bands and taps
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v flow/floorplan.py flow/macros.py flow/pins.py flow/scan.py
	rm -f $@
	$(OPENROAD_PY) flow/floorplan.py 2>&1 | tee $(FLOW_OUT)/logs/2_floorplan.log
	test -f $@

# Power grid
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl -log $(FLOW_OUT)/logs/3_pdn.log

# Scan flop swap
$(FLOW_OUT)/4_scan_swap.odb: $(FLOW_OUT)/3_pdn.odb flow/scan_swap.py flow/scan.py
	rm -f $@
	$(OPENROAD_PY) flow/scan_swap.py 2>&1 | tee $(FLOW_OUT)/logs/4_scan_swap.log
	test -f $@

# Global placement
$(FLOW_OUT)/5_1_global_place.odb: $(FLOW_OUT)/4_scan_swap.odb flow/global_place.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	$(OPENROAD) flow/global_place.tcl -log $(FLOW_OUT)/logs/5_1_global_place.log

# Scan chains stitched by placement
$(FLOW_OUT)/5_2_scan_stitch.odb: $(FLOW_OUT)/5_1_global_place.odb flow/scan_stitch.py flow/scan.py
	rm -f $@
	$(OPENROAD_PY) flow/scan_stitch.py 2>&1 | tee $(FLOW_OUT)/logs/5_2_scan_stitch.log
	test -f $@

# Spare cell clusters, after the scan stitch so that no spare flop joins a
# chain
$(FLOW_OUT)/5_2_spares.odb: $(FLOW_OUT)/5_2_scan_stitch.odb flow/spares.py flow/spare_mix.py
	rm -f $@
	$(OPENROAD_PY) flow/spares.py 2>&1 | tee $(FLOW_OUT)/logs/5_2_spares.log
	test -f $@

# Repair in each mode
$(FLOW_OUT)/5_3_repair_func.odb: $(FLOW_OUT)/5_2_spares.odb flow/repair.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	REPAIR_IN=5_2_spares REPAIR_OUT=5_3_repair_func REPAIR_SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/repair.tcl -log $(FLOW_OUT)/logs/5_3_repair_func.log
$(FLOW_OUT)/5_4_repair_mbist.odb: $(FLOW_OUT)/5_3_repair_func.odb flow/repair.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	REPAIR_IN=5_3_repair_func REPAIR_OUT=5_4_repair_mbist REPAIR_SDC=$(MBIST_SDC) \
	  $(OPENROAD) flow/repair.tcl -log $(FLOW_OUT)/logs/5_4_repair_mbist.log

# The last pass repairs in capture mode. It times the reset inputs through the
# test-mode reset bypass, and it holds neither the collars' bist_active
# registers nor the scan enable constant, so their nets are buffered here.
$(FLOW_OUT)/5_5_repair_capture.odb: $(FLOW_OUT)/5_4_repair_mbist.odb flow/repair.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	REPAIR_IN=5_4_repair_mbist REPAIR_OUT=5_5_repair_capture REPAIR_SDC=$(CAPTURE_SDC) REPAIR_TEST_NETS=1 \
	  $(OPENROAD) flow/repair.tcl -log $(FLOW_OUT)/logs/5_5_repair_capture.log

# Legalization and reports for both modes
$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/5_5_repair_capture.odb flow/place.tcl flow/report.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	$(OPENROAD) flow/place.tcl -log $(FLOW_OUT)/logs/5_place.log
	REPORT_STAGE=5_place REPORT_MODE=func REPORT_SDC=$(FUNC_SDC) $(OPENROAD) flow/report.tcl -log $(FLOW_OUT)/logs/5_report_func.log
	REPORT_STAGE=5_place REPORT_MODE=mbist REPORT_SDC=$(MBIST_SDC) $(OPENROAD) flow/report.tcl -log $(FLOW_OUT)/logs/5_report_mbist.log

# Picture of the placed layout
$(FLOW_OUT)/5_place.png: $(FLOW_OUT)/5_place.odb flow/layout_image.py
	IMAGE_DEF=$(FLOW_OUT)/5_place.def IMAGE_PNG=$@ klayout -zz -r flow/layout_image.py

# Smaller picture for the documents and the README
DOC_IMAGE := doc/layout_placed.png
DOC_IMAGE_WIDTH := 520
doc-image: $(DOC_IMAGE)
$(DOC_IMAGE): $(FLOW_OUT)/5_place.odb flow/layout_image.py
	IMAGE_DEF=$(FLOW_OUT)/5_place.def IMAGE_PNG=$@ IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) klayout -zz -r flow/layout_image.py

# Picture of the routed layout, with the wires on M2 to M7
DOC_IMAGE_ROUTED := doc/layout_routed.png
DOC_IMAGE_ROUTED_WIDTH := 900
doc-image-routed: $(DOC_IMAGE_ROUTED)
$(DOC_IMAGE_ROUTED): $(FLOW_OUT)/final.odb flow/layout_image.py
	IMAGE_WIRES=1 IMAGE_DEF=$(FLOW_OUT)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(DOC_IMAGE_ROUTED_WIDTH) klayout -zz -r flow/layout_image.py

# Static IR estimate of the MBIST workload
$(FLOW_OUT)/reports/ir.txt: $(FLOW_OUT)/5_place.odb flow/ir.tcl flow/libs.tcl flow/layer_rc.tcl $(SDC_FILES)
	$(OPENROAD) flow/ir.tcl -log $(FLOW_OUT)/logs/6_ir.log

# Flow through global placement and the scan stitch for CI, with its checks.
# Every mode is checked before the target fails, so that one mode's failure
# does not hide another's.
CI_DB := $(FLOW_OUT)/5_2_spares.odb
ci-place: $(CI_DB)
	@status=0; \
	$(OPENROAD_PY) flow/ci_layout.py $< || status=1; \
	for mode in $(CI_MODES); do \
	  log=$(FLOW_OUT)/logs/ci_$$mode.log; \
	  CHECK_MODE=$$mode CHECK_SDC=$(SDC_DIR)/$$mode.sdc CHECK_DB=$< $(OPENROAD) flow/ci_constraints.tcl \
	    > $$log 2>&1 || status=1; \
	  grep "^$$mode:\|^Error" $$log; \
	done; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_OUT)

# Power sources of sign-off's IR check, on the top straps under each bump
.PHONY: power-sources
power-sources: $(FLOW_OUT)/3_pdn.odb flow/power_sources.py
	$(OPENROAD_PY) flow/power_sources.py $<

# Insertion delay and spread of each clock on the final database, in func and
# shift at SS and FF, with and without the timing derates. The spread
# without derates in func at SS is held to the targets of release 1.1 (ps).
CLOCK_SPREAD_TARGETS := clk_core:35 clk_cfg:45
.PHONY: clock-figures
clock-figures: $(FLOW_OUT)/final.odb
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "clock-figures: $$mode $$corner"; \
	    rm -f $(FLOW_OUT)/reports/clock_figures_$${mode}_$$corner.txt; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(SDC_DIR)/$$mode.sdc \
	      $(OPENROAD) flow/clock_figures.tcl > $(FLOW_OUT)/logs/clock_figures_$${mode}_$$corner.log 2>&1 || \
	      { grep "Error" $(FLOW_OUT)/logs/clock_figures_$${mode}_$$corner.log; echo "FAIL clock-figures: $$mode $$corner"; exit 1; }; \
	    grep -E "^$$mode $$corner " $(FLOW_OUT)/reports/clock_figures_$${mode}_$$corner.txt || \
	      { echo "FAIL clock-figures: no summary of $$mode $$corner"; exit 1; }; \
	  done; \
	done
	@failed=0; \
	for target in $(CLOCK_SPREAD_TARGETS); do \
	  clock=$${target%:*}; limit=$${target#*:}; \
	  spread=$$(sed -n "s/^func SS $$clock .* spread_ps \([0-9.]*\) .*/\1/p" $(FLOW_OUT)/reports/clock_figures_func_SS.txt); \
	  if [ -z "$$spread" ]; then echo "FAIL clock-figures: no func SS spread of $$clock"; exit 1; fi; \
	  if awk -v spread=$$spread -v limit=$$limit 'BEGIN {exit !(spread <= limit)}'; then \
	    echo "clock-figures: func SS $$clock spread $$spread ps within $$limit ps"; \
	  else \
	    echo "clock-figures: func SS $$clock spread $$spread ps over $$limit ps"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock-figures: spread without derates over its target"; exit 1; fi; \
	echo "PASS clock-figures: spread without derates within its targets"
