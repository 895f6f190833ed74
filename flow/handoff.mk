# Hand-off views of the final database

HANDOFF_OUT ?= build/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func mbist shift capture
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_STA := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ODB := openroad -python -no_splash -threads 1 -exit
HANDOFF_DB := $(FLOW_OUT)/final.odb
HANDOFF_LATE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/kingpost_func_$(corner).lib)
HANDOFF_EARLY_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/kingpost_func_$(corner)_early.lib)
HANDOFF_LIBS := $(HANDOFF_LATE_LIBS) $(HANDOFF_EARLY_LIBS)

export HANDOFF_OUT

HANDOFF_VIEWS := $(HANDOFF_OUT)/kingpost.gds $(HANDOFF_OUT)/kingpost.lef $(HANDOFF_LIBS) \
  $(HANDOFF_OUT)/kingpost.v $(HANDOFF_OUT)/kingpost_physical.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/kingpost_$(mode).sdc) \
  $(HANDOFF_OUT)/kingpost.spef $(HANDOFF_OUT)/kingpost_scan.json $(HANDOFF_OUT)/kingpost_tap.json

.PHONY: handoff handoff-commit integration-check integration-check-fault timing-model-check timing-model-check-fault

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_OUT) && ls -l $(notdir $(HANDOFF_VIEWS))

# Sign-off compares the committed abstract and models with these
signoff: $(HANDOFF_OUT)/kingpost.lef $(HANDOFF_LIBS)

# GDS
# The kit has no layout for the SRAM macros, so they are empty cells here.
$(HANDOFF_OUT)/kingpost.gds: $(FLOW_OUT)/final.gds
	mkdir -p $(HANDOFF_OUT)
	cp $< $@

# Abstract LEF
# The clock ports of design.json get USE CLOCK. The old abstract is removed
# first, because the log's pipe hides the generator's exit status.
$(HANDOFF_OUT)/kingpost.lef: $(HANDOFF_DB) $(DESIGN_JSON) flow/handoff_lef.py
	mkdir -p $(HANDOFF_OUT)/logs
	rm -f $@
	$(HANDOFF_ODB) flow/handoff_lef.py $< $(DESIGN_JSON) $@ 2>&1 | tee $(HANDOFF_OUT)/logs/lef.log
	test -f $@

# Netlists and the constraints of each mode
$(HANDOFF_OUT)/kingpost.v: $(FLOW_OUT)/final.v
	mkdir -p $(HANDOFF_OUT)
	cp $< $@

# The func session writes the physical netlist too
$(HANDOFF_OUT)/kingpost_physical.v: $(HANDOFF_OUT)/kingpost_func.sdc
	test -f $@

$(HANDOFF_OUT)/kingpost_%.sdc: $(HANDOFF_DB) flow/handoff_views.tcl $(SDC_FILES) $(FLOW_LIB)/.unpacked
	mkdir -p $(HANDOFF_OUT)/logs
	HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(FLOW_OUT)/final.spef \
	  $(HANDOFF_STA) flow/handoff_views.tcl -log $(HANDOFF_OUT)/logs/views_$*.log

# Parasitics
# The kit has one set of extraction rules, so the flow's SPEF serves the
# slow, typical and fast corners alike.
$(HANDOFF_OUT)/kingpost.spef: $(FLOW_OUT)/final.spef
	mkdir -p $(HANDOFF_OUT)
	cp $< $@

# Late timing models in func, four sessions a corner
# The first measures the input transitions under the drivers and writes the
# constraints of the model, and the second writes the model from them. The
# third records the arrivals at the unloaded outputs and the fourth those at
# the hand-off loads, from which the output tables get their port wire
# delays.
$(HANDOFF_LATE_LIBS): $(HANDOFF_OUT)/kingpost_func_%.lib: $(HANDOFF_OUT)/kingpost_func.sdc $(HANDOFF_OUT)/kingpost.spef flow/handoff_model.tcl
	mkdir -p $(HANDOFF_OUT)/logs
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_STEP=drive HANDOFF_DB=$(HANDOFF_DB) \
	  $(HANDOFF_STA) flow/handoff_model.tcl -log $(HANDOFF_OUT)/logs/model_drive_$*.log
	HANDOFF_CORNER=$* HANDOFF_STEP=model HANDOFF_DB=$(HANDOFF_DB) \
	  $(HANDOFF_STA) flow/handoff_model.tcl -log $(HANDOFF_OUT)/logs/model_$*.log
	HANDOFF_CORNER=$* HANDOFF_STEP=early HANDOFF_DB=$(HANDOFF_DB) \
	  $(HANDOFF_STA) flow/handoff_model.tcl -log $(HANDOFF_OUT)/logs/model_early_$*.log
	HANDOFF_CORNER=$* HANDOFF_STEP=load HANDOFF_DB=$(HANDOFF_DB) \
	  $(HANDOFF_STA) flow/handoff_model.tcl -log $(HANDOFF_OUT)/logs/model_load_$*.log
	test -f $@

# Early timing models for minimum analysis
# write_timing_model keeps only the latest path to each output, so the late
# model's output arcs are moved by the spread between the earliest and the
# latest arrivals that the third session recorded.
$(HANDOFF_EARLY_LIBS): $(HANDOFF_OUT)/kingpost_func_%_early.lib: $(HANDOFF_OUT)/kingpost_func_%.lib flow/handoff_early.py
	python3 flow/handoff_early.py $< $(HANDOFF_OUT)/kingpost_func_arrivals_$*.txt $@

# Scan chains and the TAP instructions
$(HANDOFF_OUT)/kingpost_scan.json: $(HANDOFF_DB) flow/handoff_scan.py checks/scan_chains.py
	mkdir -p $(HANDOFF_OUT)/logs
	rm -f $@
	$(HANDOFF_ODB) flow/handoff_scan.py $< $@ 2>&1 | tee $(HANDOFF_OUT)/logs/scan.log
	test -f $@

$(HANDOFF_OUT)/kingpost_tap.json: flow/handoff_tap.py rtl/kp_tap.sv rtl/kp_pkg.sv rtl/kp_mbist_ctrl.sv
	mkdir -p $(HANDOFF_OUT)
	python3 flow/handoff_tap.py $@

# The netlist checks follow the scan and TAP views
scan-shift scan-shift-fault scan-json-fault gate-sizes-fault: $(HANDOFF_OUT)/kingpost_scan.json
mbist-netlist mbist-netlist-fault tap-json-fault gate-sizes: $(HANDOFF_OUT)/kingpost_tap.json

# Copy the abstract and the models into the repository
handoff-commit: $(HANDOFF_OUT)/kingpost.lef $(HANDOFF_LIBS)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

# Placement of the abstract in a top level
HANDOFF_CHECKS := $(HANDOFF_OUT)/checks

integration-check: $(HANDOFF_OUT)/kingpost.lef
	$(HANDOFF_ODB) flow/handoff_integration.py $(HANDOFF_TECH_LEF) $<

integration-check-fault: $(HANDOFF_OUT)/kingpost.lef
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/lef_band_obstruction.py $< $(HANDOFF_CHECKS)/band_obstructed.lef
	$(call expect_fail,$(HANDOFF_CHECKS)/band_obstructed.log,FAIL integration,$(HANDOFF_ODB) flow/handoff_integration.py $(HANDOFF_TECH_LEF) $(HANDOFF_CHECKS)/band_obstructed.lef)

# Timing models against flat timing, at each corner
timing-model-check: $(HANDOFF_LIBS) $(HANDOFF_OUT)/kingpost.lef $(HANDOFF_OUT)/kingpost.v
	mkdir -p $(HANDOFF_CHECKS)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_STEP=flat HANDOFF_DB=$(HANDOFF_DB) \
	    $(HANDOFF_STA) flow/handoff_timing.tcl -log $(HANDOFF_CHECKS)/flat_$$corner.log > /dev/null || failed="$$failed flat-$$corner"; \
	  HANDOFF_CORNER=$$corner HANDOFF_STEP=model HANDOFF_LIB=$(HANDOFF_OUT)/kingpost_func_$$corner.lib \
	    HANDOFF_LIB_EARLY=$(HANDOFF_OUT)/kingpost_func_$${corner}_early.lib \
	    $(HANDOFF_STA) flow/handoff_timing.tcl -log $(HANDOFF_CHECKS)/model_$$corner.log > /dev/null || failed="$$failed model-$$corner"; \
	  grep "^timing-model\|^PASS\|^FAIL" $(HANDOFF_CHECKS)/model_$$corner.log; \
	done; \
	test -z "$$failed"

# Slow the harv_ group by 20 ps in a copy of the late model, and then in a copy of
# the early model, which makes its hold optimistic as a late arc would. The
# check must mark that group's setup and then its hold OFF, and the group's
# difference must move by at least 15 ps from the unchanged models' run,
# since at SS that group may be OFF already.
TIMING_MODEL_FAULT_MOVE := 15
timing_model_difference = sed -n 's/^timing-model: SS $(1) .* difference *\([-0-9.]*\) ps .*/\1/p' $(2)
define timing_model_moved
unchanged=$$($(call timing_model_difference,$(1),$(HANDOFF_CHECKS)/model_SS.log)); \
perturbed=$$($(call timing_model_difference,$(1),$(2))); \
echo "timing-model-fault: SS $(1) difference $$unchanged ps unchanged, $$perturbed ps perturbed"; \
awk -v unchanged="$$unchanged" -v perturbed="$$perturbed" -v move=$(TIMING_MODEL_FAULT_MOVE) \
  'BEGIN {exit !(unchanged != "" && perturbed != "" && (perturbed - unchanged >= move || unchanged - perturbed >= move))}'
endef

timing-model-check-fault: $(HANDOFF_OUT)/kingpost_func_SS.lib $(HANDOFF_OUT)/kingpost_func_SS_early.lib $(HANDOFF_OUT)/kingpost.lef $(HANDOFF_OUT)/kingpost.v
	mkdir -p $(HANDOFF_CHECKS)
	test -f $(HANDOFF_CHECKS)/flat_SS.txt || { echo "run make timing-model-check first for the flat figures"; exit 1; }
	test -f $(HANDOFF_CHECKS)/model_SS.log || { echo "run make timing-model-check first for the unchanged figures"; exit 1; }
	python3 tests/cases/model_arc_perturbed.py $(HANDOFF_OUT)/kingpost_func_SS.lib $(HANDOFF_CHECKS)/kingpost_func_SS_perturbed.lib 20
	$(call expect_fail,$(HANDOFF_CHECKS)/perturbed.log,FAIL timing-model,HANDOFF_CORNER=SS HANDOFF_STEP=model HANDOFF_LIB=$(HANDOFF_CHECKS)/kingpost_func_SS_perturbed.lib HANDOFF_LIB_EARLY=$(HANDOFF_OUT)/kingpost_func_SS_early.lib $(HANDOFF_STA) flow/handoff_timing.tcl)
	grep "^timing-model: SS harv_ output max .* OFF " $(HANDOFF_CHECKS)/perturbed.log
	$(call timing_model_moved,harv_ output max,$(HANDOFF_CHECKS)/perturbed.log)
	python3 tests/cases/model_arc_perturbed.py $(HANDOFF_OUT)/kingpost_func_SS_early.lib $(HANDOFF_CHECKS)/kingpost_func_SS_early_perturbed.lib 20
	$(call expect_fail,$(HANDOFF_CHECKS)/perturbed_early.log,FAIL timing-model,HANDOFF_CORNER=SS HANDOFF_STEP=model HANDOFF_LIB=$(HANDOFF_OUT)/kingpost_func_SS.lib HANDOFF_LIB_EARLY=$(HANDOFF_CHECKS)/kingpost_func_SS_early_perturbed.lib $(HANDOFF_STA) flow/handoff_timing.tcl)
	grep "^timing-model: SS harv_ output min .* OFF " $(HANDOFF_CHECKS)/perturbed_early.log
	$(call timing_model_moved,harv_ output min,$(HANDOFF_CHECKS)/perturbed_early.log)

# Picture of the units, pins and reserved bands
DOC_IMAGE_UNITS := doc/layout.png
DOC_IMAGE_UNITS_WIDTH := 1100
.PHONY: doc-image-units
doc-image-units: $(DOC_IMAGE_UNITS)
$(DOC_IMAGE_UNITS): $(FLOW_OUT)/final.odb flow/layout_image.py
	IMAGE_UNITS=1 IMAGE_DEF=$(FLOW_OUT)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(DOC_IMAGE_UNITS_WIDTH) klayout -zz -r flow/layout_image.py
