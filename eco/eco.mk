# Release 1.2: metal-only ECO on release 1.1's final database
# These stages run at commit 5b284cc, whose rtl/ is release 1.1's and whose
# Makefile includes this file. Later commits build release 1.2's RTL with the
# ordinary flow and leave it out.

ECO_OUT := build/eco
ECO_TREE := $(ECO_OUT)/tree
ECO_PATCH := eco/release-1.2.patch
ECO_BASE := $(FLOW_OUT)/final.odb
ECO_SPARES := eco/spares_used.tsv
ECO_CONFIG := eco/kingpost_eco.toml
ECO_THREADS ?= $(FLOW_THREADS)
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_OPENROAD_PY := openroad -python -no_splash -threads $(ECO_THREADS) -exit
ECO_TREE_PATHS := design.json rtl tb model tests checks flow constraints 'doc/*.rst'
# The documents are copied for the patch's pages and are no input of the build
ECO_TREE_FILES := $(shell git ls-files $(filter-out 'doc/*.rst',$(ECO_TREE_PATHS)) 2>/dev/null)

export ECO_OUT ECO_THREADS

.PHONY: eco-tree eco-synth metal-eco metal-eco-patch metal-eco-route metal-eco-finish metal-eco-gds metal-eco-slack

eco-tree: $(ECO_TREE)/.patched
eco-synth: $(ECO_OUT)/1_synth.v
metal-eco-patch: $(ECO_OUT)/1_patch.odb
metal-eco-route: $(ECO_OUT)/2_route.odb
metal-eco-finish: $(ECO_OUT)/final.odb
metal-eco-gds: $(ECO_OUT)/final.gds
metal-eco: $(ECO_OUT)/final.gds

# Copy of the tree with the release 1.2 patch
# The copy serves the design, bench, synthesis and TAP view of release 1.2,
# while rtl/ and the flow scripts stay as released so that make still
# rebuilds release 1.1's database.
# A copy whose files come out the same keeps its date, so that an edit of
# another document does not rebuild the copy's synthesis and views.
$(ECO_TREE)/.patched: $(ECO_PATCH) $(ECO_TREE_FILES)
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	git ls-files -z $(ECO_TREE_PATHS) | xargs -0 cp --parents -t $(ECO_TREE).new
	patch -d $(ECO_TREE).new -p1 --forward --batch < $(ECO_PATCH)
	if [ -f $@ ] && diff -rq -x .patched $(ECO_TREE) $(ECO_TREE).new > /dev/null; then \
	  rm -rf $(ECO_TREE).new; echo "eco-tree: the copy is unchanged"; \
	else \
	  rm -rf $(ECO_TREE) && mv $(ECO_TREE).new $(ECO_TREE) && touch $@; \
	fi

# Design description of the copy, its paths taken from the project's root
$(ECO_OUT)/design.json: $(ECO_TREE)/.patched eco/design_json.py
	python3 eco/design_json.py $(ECO_TREE) $@

# Synthesis of the copy, with the flow's own script and settings
$(ECO_OUT)/1_synth.v: $(ECO_TREE)/.patched flow/synth.tcl flow/synth_report.py $(FLOW_LIB)/.unpacked
	mkdir -p $(ECO_OUT)/synth/logs
	FLOW_OUT=$(ECO_OUT)/synth DESIGN_FILES="$(addprefix $(ECO_TREE)/,$(DESIGN_FILES))" \
	  $(YOSYS) $(ECO_OUT)/synth/logs/1_synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $(ECO_OUT)/synth/1_synth.v $(ECO_OUT)/synth/synth_stat.txt
	cp $(ECO_OUT)/synth/1_synth.v $@

# Slack on the start and on the patched database, one mode and corner a session
ECO_MODES := func mbist shift capture
ECO_CORNERS := SS FF
ECO_TIMING_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
eco_mode = $(firstword $(subst _, ,$(1)))
eco_corner = $(lastword $(subst _, ,$(1)))
ECO_BEFORE := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/timing/before_$(mode)_$(corner).txt))
ECO_AFTER := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/timing/after_$(mode)_$(corner).txt))

# The start must be release 1.1's database: its files' digests against a
# clean build of release 1.1, and its abstract and models byte-equal to the
# committed views
.PHONY: eco-start eco-start-fault
ECO_START_HANDOFF := build/handoff
eco-start: $(ECO_OUT)/start.txt
ECO_START_VIEWS := $(ECO_START_HANDOFF)/kingpost.lef \
  $(foreach view,SS FF SS_early FF_early,$(ECO_START_HANDOFF)/kingpost_func_$(view).lib)
$(ECO_OUT)/start.txt: $(ECO_BASE) $(ECO_START_VIEWS) eco/start_check.sh eco/start.sha256
	mkdir -p $(ECO_OUT)
	eco/start_check.sh $(FLOW_OUT) $(ECO_START_HANDOFF) > $@.log; status=$$?; cat $@.log; test $$status -eq 0
	mv $@.log $@

# A digest list with one digest changed must fail the start check
eco-start-fault: $(ECO_OUT)/start.txt
	sed '1s/^[0-7]/f/;t;1s/^./0/' eco/start.sha256 > $(ECO_OUT)/start_damaged.sha256
	$(call expect_fail,$(ECO_OUT)/start_damaged.log,FAIL eco-start,eco/start_check.sh $(FLOW_OUT) $(ECO_START_HANDOFF) $(ECO_OUT)/start_damaged.sha256)

# Nets of the patch and the endpoints that it feeds
$(ECO_OUT)/timing_points.txt: $(ECO_OUT)/start.txt eco/patch.py eco/netlogic.py flow/spare_mix.py
	mkdir -p $(ECO_OUT)/logs
	rm -f $@
	ECO_PATCH_STEP=select ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD_PY) eco/patch.py 2>&1 | tee $(ECO_OUT)/logs/1_1_select.log
	test -f $@

# Parasitics of the start and of the patched database, with the vias'
# resistance as sign-off extracts them
$(ECO_OUT)/timing/start.spef: $(ECO_OUT)/start.txt eco/extract.tcl
	mkdir -p $(ECO_OUT)/timing/logs
	EXTRACT_DB=$(ECO_BASE) EXTRACT_SPEF=$@ $(ECO_OPENROAD) eco/extract.tcl -log $(ECO_OUT)/timing/logs/extract_start.log

$(ECO_OUT)/timing/final.spef: $(ECO_OUT)/final.odb eco/extract.tcl
	mkdir -p $(ECO_OUT)/timing/logs
	EXTRACT_DB=$(ECO_OUT)/final.odb EXTRACT_SPEF=$@ $(ECO_OPENROAD) eco/extract.tcl -log $(ECO_OUT)/timing/logs/extract_final.log

$(ECO_OUT)/timing/before_%.txt: $(ECO_OUT)/timing_points.txt eco/timing.tcl $(ECO_OUT)/timing/start.spef
	mkdir -p $(ECO_OUT)/timing/logs
	TIMING_DB=$(ECO_BASE) TIMING_SPEF=$(ECO_OUT)/timing/start.spef TIMING_SDC=$(SDC_DIR)/$(call eco_mode,$*).sdc \
	  TIMING_CORNER=$(call eco_corner,$*) TIMING_POINTS=$(ECO_OUT)/timing_points.txt TIMING_REPORT=$@ \
	  $(ECO_TIMING_OPENROAD) eco/timing.tcl -log $(ECO_OUT)/timing/logs/before_$*.log

$(ECO_OUT)/timing/after_%.txt: $(ECO_OUT)/timing/final.spef $(ECO_OUT)/timing_points.txt eco/timing.tcl
	mkdir -p $(ECO_OUT)/timing/logs
	TIMING_DB=$(ECO_OUT)/final.odb TIMING_SPEF=$(ECO_OUT)/timing/final.spef TIMING_SDC=$(SDC_DIR)/$(call eco_mode,$*).sdc \
	  TIMING_CORNER=$(call eco_corner,$*) TIMING_POINTS=$(ECO_OUT)/timing_points.txt TIMING_REPORT=$@ \
	  $(ECO_TIMING_OPENROAD) eco/timing.tcl -log $(ECO_OUT)/timing/logs/after_$*.log

# The patch on spare cells, placed once the start's slack is read
$(ECO_OUT)/1_patch.odb: $(ECO_BEFORE) eco/patch.py eco/netlogic.py flow/spare_mix.py
	rm -f $@
	ECO_PATCH_STEP=apply ECO_BASE=$(ECO_BASE) ECO_SPARES=$(ECO_SPARES) $(ECO_OPENROAD_PY) eco/patch.py 2>&1 | tee $(ECO_OUT)/logs/1_2_patch.log
	test -f $@

# Route the patched nets in a scratch session with every other net held, splice
# them in, and check them with the router's rules
$(ECO_OUT)/2_route.odb: $(ECO_OUT)/1_patch.odb eco/route.py eco/wires.py
	rm -f $@
	ECO_ROUTE_STEP=prepare $(ECO_OPENROAD_PY) eco/route.py 2>&1 | tee $(ECO_OUT)/logs/2_1_prepare.log
	ECO_ROUTE_STEP=scratch ECO_THREADS=$(ECO_THREADS) $(ECO_OPENROAD_PY) eco/route.py 2>&1 | tee $(ECO_OUT)/logs/2_2_scratch.log
	test -f $(ECO_OUT)/2_2_scratch.odb
	ECO_ROUTE_STEP=splice ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD_PY) eco/route.py 2>&1 | tee $(ECO_OUT)/logs/2_3_splice.log
	ECO_ROUTE_STEP=check $(ECO_OPENROAD_PY) eco/route.py > $(ECO_OUT)/logs/2_4_check.log 2>&1; status=$$?; grep "eco-route" $(ECO_OUT)/logs/2_4_check.log; \
	  if [ $$status -ne 0 ]; then mv $@ $(ECO_OUT)/2_route_failed.odb; exit 1; fi
	test -f $@

# Final database, netlist and parasitics
$(ECO_OUT)/final.odb: $(ECO_OUT)/2_route.odb eco/finish.tcl
	$(ECO_OPENROAD) eco/finish.tcl -log $(ECO_OUT)/logs/3_finish.log

# Stream out with the flow's own script
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/gds.py
	rm -f $@
	FLOW_OUT=$(ECO_OUT) klayout -zz -r flow/gds.py 2>&1 | tee $(ECO_OUT)/logs/4_gds.log
	test -f $@

# Slack before and after, by mode and corner
.PHONY: metal-eco-timing
metal-eco-timing: $(ECO_BEFORE) $(ECO_AFTER) eco/timing_table.py
	python3 eco/timing_table.py $(ECO_OUT)/timing $(ECO_OUT)/timing/table.txt

# Hand-off views of the ECO's database, with the flow's own rules
# The TAP view comes from the patched copy, whose generator reads the copy's
# RTL (IDCODE 0x24B50001). Make is told not to rebuild the ECO's database or
# the copy's TAP view, whose rules it does not know in the sub-make.
ECO_HANDOFF_OUT := $(ECO_OUT)/handoff
ECO_HANDOFF_VIEWS_ARGS := FLOW_OUT=$(ECO_OUT) FLOW_LIB=$(FLOW_LIB) HANDOFF_OUT=$(ECO_HANDOFF_OUT) \
  -o $(ECO_OUT)/final.odb -o $(ECO_OUT)/final.gds -o $(ECO_OUT)/final.v -o $(ECO_OUT)/final.spef \
  -o $(ECO_HANDOFF_OUT)/kingpost_tap.json
ECO_HANDOFF_LIBS := $(foreach corner,SS FF,$(ECO_HANDOFF_OUT)/kingpost_func_$(corner).lib $(ECO_HANDOFF_OUT)/kingpost_func_$(corner)_early.lib)
ECO_SIGNOFF_INPUTS := $(ECO_OUT)/final.gds $(ECO_OUT)/1_synth.v $(ECO_OUT)/design.json $(ECO_HANDOFF_OUT)/.views

.PHONY: eco-handoff eco-handoff-commit eco-integration-check eco-timing-model-check eco-netlist-checks eco-netlist-faults

$(ECO_HANDOFF_OUT)/kingpost_tap.json: $(ECO_TREE)/.patched
	mkdir -p $(ECO_HANDOFF_OUT)
	python3 $(ECO_TREE)/flow/handoff_tap.py $@

# The sub-make is told not to look at the database, so views of an older
# database are removed first
$(ECO_HANDOFF_OUT)/.views: $(ECO_OUT)/final.gds $(ECO_HANDOFF_OUT)/kingpost_tap.json
	find $(ECO_HANDOFF_OUT) -mindepth 1 ! -name kingpost_tap.json -delete
	SPARES_USED=$(ECO_SPARES) $(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VIEWS_ARGS)
	touch $@

eco-handoff: $(ECO_HANDOFF_OUT)/.views

# Copy the ECO's abstract and models into the repository
eco-handoff-commit: $(ECO_HANDOFF_OUT)/.views
	mkdir -p eco/handoff
	cp $(ECO_HANDOFF_OUT)/kingpost.lef $(ECO_HANDOFF_LIBS) eco/handoff/

eco-integration-check eco-timing-model-check: eco-%: $(ECO_HANDOFF_OUT)/.views
	$(MAKE) --no-print-directory $* $*-fault $(ECO_HANDOFF_VIEWS_ARGS)

# Netlist checks on the ECO's database, with its list of used spares. The
# four-state run reads the copy's RTL.
ECO_CHECK_ARGS := SCAN_DB=$(ECO_OUT)/final.odb SPARE_DB=$(ECO_OUT)/final.odb MIX_DB=$(ECO_OUT)/final.odb \
  BANDS_DB=$(ECO_OUT)/final.odb HANDOFF_OUT=$(ECO_HANDOFF_OUT) HANDOFF_DB=$(ECO_OUT)/final.odb \
  CHECKS_OUT=$(ECO_OUT)/netlist-checks SPARES_USED=$(ECO_SPARES) \
  -o $(ECO_OUT)/final.odb -o $(ECO_HANDOFF_OUT)/kingpost_scan.json -o $(ECO_HANDOFF_OUT)/kingpost_tap.json \
  NETLIST_CHECKS="$(filter-out four-state,$(NETLIST_CHECKS))" \
  NETLIST_FAULTS="$(filter-out four-state-fault,$(NETLIST_FAULTS)) spare-list-fault"

eco-netlist-checks: $(ECO_HANDOFF_OUT)/.views
	@failed=""; \
	SPARES_USED=$(ECO_SPARES) $(MAKE) --no-print-directory netlist-checks $(ECO_CHECK_ARGS) || failed="$$failed netlist-checks"; \
	echo "=== four-state on the copy's RTL"; \
	python3 $(ECO_TREE)/checks/four_state.py $(abspath $(ECO_OUT))/netlist-checks/four_state || failed="$$failed four-state"; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"

eco-netlist-faults: $(ECO_HANDOFF_OUT)/.views
	SPARES_USED=$(ECO_SPARES) $(MAKE) --no-print-directory netlist-faults $(ECO_CHECK_ARGS)

# Write the patched nets into the ECO's frozen check
.PHONY: eco-frozen-list
eco-frozen-list: $(ECO_OUT)/1_patch.odb eco/frozen_list.py
	python3 eco/frozen_list.py $(ECO_OUT)/changed_nets.txt $(ECO_CONFIG)

# Readable list of the spares used, with each one's purpose
.PHONY: eco-patch-doc
eco-patch-doc: $(ECO_OUT)/1_patch.odb eco/patch_doc.py
	python3 eco/patch_doc.py $(ECO_OUT)/reports/patch.txt eco/spares_used.rst
