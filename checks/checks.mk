# Netlist and layout checks beyond sign-off

FLOW_OUT ?= build/flow
CHECKS_OUT ?= build/netlist-checks
CHECKS_THREADS ?= 2
CHECKS_ODB := openroad -python -no_splash -threads 1 -exit
CHECKS_FAULTS := $(CHECKS_OUT)/faults

# Spare cells that a metal ECO uses, as listed by the ECO. The flow's own
# database uses none, so the list is empty unless it is set on the command
# line, where make also puts it in the environment for the chain and spare
# checks.
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--spares-used $(SPARES_USED))

NETLIST_CHECKS := scan-chains scan-shift four-state vt-share m7-bands mbist-netlist spare-cells gate-sizes
NETLIST_FAULTS := $(addsuffix -fault,$(NETLIST_CHECKS)) scan-json-fault tap-json-fault $(if $(SPARES_USED),spare-list-fault)

.PHONY: netlist-checks netlist-faults $(NETLIST_CHECKS) $(NETLIST_FAULTS) spare-list-fault

# Run every check, or every fault case, and fail at the end if one failed
netlist-checks netlist-faults:
	@failed=""; \
	for check in $(if $(filter netlist-checks,$@),$(NETLIST_CHECKS),$(NETLIST_FAULTS)); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"

# Run a check on a broken input, pass only if it fails there, and show its FAIL line
# $(1) log, $(2) start of the FAIL line, $(3) command
define expect_fail
if $(3) > $(1) 2>&1; then cat $(1); echo "$(2) was expected and the check passed"; exit 1; fi
grep "^$(2)" $(1)
endef

# Fail unless a database is the one that the hand-off views are written from
# $(1) database, $(2) check
define handoff_database
@test "$$(realpath -e $(1))" = "$$(realpath -e $(HANDOFF_DB))" || { echo "FAIL $(2): $(1) is not $(HANDOFF_DB), from which the hand-off views are written"; exit 1; }
endef

# Netlist runs share their compiled benches when the sources are the same
NETLIST_SIM := python3 checks/netlist_sim.py
NETLIST_SIM_OPTIONS = --threads $(CHECKS_THREADS) --models $(CHECKS_OUT)/models
SCAN_VIEW = $(HANDOFF_OUT)/kingpost_scan.json
TAP_VIEW = $(HANDOFF_OUT)/kingpost_tap.json

# Chains traced in the final database
SCAN_DB ?= $(FLOW_OUT)/final.odb

scan-chains:
	$(CHECKS_ODB) checks/scan_chains.py $(SCAN_DB) --definition $(CHECKS_OUT)/scan_chains.txt $(SPARES_USED_OPTION)

scan-chains-fault:
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/scan_chain_faults.py cut $(SCAN_DB) $(CHECKS_FAULTS)/chain_cut.odb
	$(call expect_fail,$(CHECKS_FAULTS)/chain_cut.log,FAIL scan-chains,$(CHECKS_ODB) checks/scan_chains.py $(CHECKS_FAULTS)/chain_cut.odb)
	$(CHECKS_ODB) tests/cases/scan_chain_faults.py sync_end $(SCAN_DB) $(CHECKS_FAULTS)/sync_end.odb
	$(call expect_fail,$(CHECKS_FAULTS)/sync_end.log,scan-chains: chain 0 ends on the synchronizer,$(CHECKS_ODB) checks/scan_chains.py $(CHECKS_FAULTS)/sync_end.odb)

# Shift simulation of the netlist written from the same database, following
# the hand-off scan view of that database. The fault ties one flop's SE low,
# which the trace does not see.
scan-shift:
	$(call handoff_database,$(SCAN_DB),scan-shift)
	$(NETLIST_SIM) shift $(SCAN_DB) $(CHECKS_OUT)/scan_shift --scan-json $(SCAN_VIEW) $(NETLIST_SIM_OPTIONS)

scan-shift-fault:
	$(call handoff_database,$(SCAN_DB),scan-shift-fault)
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/scan_enable_tied.py $(SCAN_DB) $(CHECKS_FAULTS)/enable_tied.odb
	$(call expect_fail,$(CHECKS_FAULTS)/scan_shift.log,FAIL scan-shift,$(NETLIST_SIM) shift $(CHECKS_FAULTS)/enable_tied.odb $(CHECKS_FAULTS)/scan_shift --scan-json $(SCAN_VIEW) $(NETLIST_SIM_OPTIONS))

# Damaged copies of the scan view on the good netlist: two scan-out ports
# swapped, the lockup latch listed one flop late, and a chain one flop longer
# than its cell list
scan-json-fault:
	$(call handoff_database,$(SCAN_DB),scan-json-fault)
	mkdir -p $(CHECKS_FAULTS)
	python3 tests/cases/scan_view_damage.py swap_out $(SCAN_VIEW) $(CHECKS_FAULTS)/scan_swap_out.json
	$(call expect_fail,$(CHECKS_FAULTS)/scan_swap_out.log,FAIL scan-shift: 2 of 16 chains,$(NETLIST_SIM) shift $(SCAN_DB) $(CHECKS_FAULTS)/scan_swap_out --scan-json $(CHECKS_FAULTS)/scan_swap_out.json $(NETLIST_SIM_OPTIONS))
	python3 tests/cases/scan_view_damage.py lockup_moved $(SCAN_VIEW) $(CHECKS_FAULTS)/scan_lockup_moved.json
	$(call expect_fail,$(CHECKS_FAULTS)/scan_lockup_moved.log,FAIL scan-shift: .* 1 of [0-9]* listed cells are not at their place,$(NETLIST_SIM) shift $(SCAN_DB) $(CHECKS_FAULTS)/scan_lockup_moved --scan-json $(CHECKS_FAULTS)/scan_lockup_moved.json $(NETLIST_SIM_OPTIONS))
	python3 tests/cases/scan_view_damage.py length $(SCAN_VIEW) $(CHECKS_FAULTS)/scan_length.json
	$(call expect_fail,$(CHECKS_FAULTS)/scan_length.log,FAIL scan-shift: 1 problems in the scan chain definition,$(NETLIST_SIM) shift $(SCAN_DB) $(CHECKS_FAULTS)/scan_length --scan-json $(CHECKS_FAULTS)/scan_length.json $(NETLIST_SIM_OPTIONS))

# A window clock gate in a flavour that has no model
gate-sizes-fault:
	$(call handoff_database,$(SCAN_DB),gate-sizes-fault)
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/clock_gate_sizes.py other $(SCAN_DB) $(CHECKS_FAULTS)/gate_flavour.odb
	$(call expect_fail,$(CHECKS_FAULTS)/clock_gate.log,FAIL scan-shift: the netlist holds the clock gate ICGx1_ASAP7_75t_SL,$(NETLIST_SIM) shift $(CHECKS_FAULTS)/gate_flavour.odb $(CHECKS_FAULTS)/clock_gate --scan-json $(SCAN_VIEW) $(NETLIST_SIM_OPTIONS))

# Window clock gates of every allowed size and one more spare cluster, added
# to a copy of SCAN_DB: the trace leaves the spare flops out, and the shift
# and MBIST runs pass with them
GATE_SIZES_OUT = $(CHECKS_OUT)/gate_sizes
GATE_SIZES_DB = $(GATE_SIZES_OUT)/gate_sizes.odb

gate-sizes:
	mkdir -p $(GATE_SIZES_OUT)
	$(CHECKS_ODB) tests/cases/clock_gate_sizes.py allowed $(SCAN_DB) $(GATE_SIZES_OUT)/gates.odb
	$(CHECKS_ODB) tests/cases/spare_flops.py good $(GATE_SIZES_OUT)/gates.odb $(GATE_SIZES_DB)
	$(CHECKS_ODB) checks/scan_chains.py $(GATE_SIZES_DB)
	$(CHECKS_ODB) flow/handoff_scan.py $(GATE_SIZES_DB) $(GATE_SIZES_OUT)/kingpost_scan.json
	$(NETLIST_SIM) shift $(GATE_SIZES_DB) $(GATE_SIZES_OUT)/scan_shift --scan-json $(GATE_SIZES_OUT)/kingpost_scan.json $(NETLIST_SIM_OPTIONS)
	$(NETLIST_SIM) mbist $(GATE_SIZES_DB) $(GATE_SIZES_OUT)/mbist_netlist --tap-json $(TAP_VIEW) $(NETLIST_SIM_OPTIONS)

# Spare clusters of the final database: mix, dont_touch, ties, open outputs
# and the flops' clock
SPARE_DB ?= $(FLOW_OUT)/final.odb

spare-cells:
	$(CHECKS_ODB) checks/spare_cells.py $(SPARE_DB) $(SPARES_USED_OPTION)

# A spare input wired to logic, and three broken spare flops that the chain
# trace must refuse: a scan master, a load on QN and a clock on a tie cell
spare-cells-fault:
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/spare_wired.py $(SPARE_DB) $(CHECKS_FAULTS)/spare_wired.odb
	$(call expect_fail,$(CHECKS_FAULTS)/spare_wired.log,FAIL spare-cells,$(CHECKS_ODB) checks/spare_cells.py $(CHECKS_FAULTS)/spare_wired.odb)
	$(CHECKS_ODB) tests/cases/spare_flops.py broken $(SCAN_DB) $(CHECKS_FAULTS)/spares_broken.odb
	$(call expect_fail,$(CHECKS_FAULTS)/spares_broken.log,FAIL scan-chains,$(CHECKS_ODB) checks/scan_chains.py $(CHECKS_FAULTS)/spares_broken.odb)
	grep "^scan-chains: spare flop spare_c[0-9]*_dff_1 has the scan master" $(CHECKS_FAULTS)/spares_broken.log
	grep "^scan-chains: spare flop spare_c[0-9]*_dff_2 drives 1 loads from QN" $(CHECKS_FAULTS)/spares_broken.log
	grep "^scan-chains: spare flop spare_c[0-9]*_dff_3 is clocked from no clock port" $(CHECKS_FAULTS)/spares_broken.log

# Copies of the ECO's spare list with one used cell left off, first a gate
# and then the flop, so that the unlisted cell is a spare wired to logic
spare-list-fault:
	@test -n "$(SPARES_USED)" || { echo "FAIL spare-list-fault: SPARES_USED names no list of spares in use"; exit 1; }
	mkdir -p $(CHECKS_FAULTS)
	python3 tests/cases/spare_list_drop.py $(SPARES_USED) $(CHECKS_FAULTS)/spares_no_gate.tsv gate
	$(call expect_fail,$(CHECKS_FAULTS)/spares_no_gate.log,FAIL spare-cells,$(CHECKS_ODB) checks/spare_cells.py $(SPARE_DB) --spares-used $(CHECKS_FAULTS)/spares_no_gate.tsv)
	grep "^spare-cells: spare_c[0-9]*_[a-z0-9]*_[0-9]*/[A-Z]* drives a load" $(CHECKS_FAULTS)/spares_no_gate.log
	python3 tests/cases/spare_list_drop.py $(SPARES_USED) $(CHECKS_FAULTS)/spares_no_flop.tsv flop
	$(call expect_fail,$(CHECKS_FAULTS)/spares_no_flop_cells.log,FAIL spare-cells,$(CHECKS_ODB) checks/spare_cells.py $(SPARE_DB) --spares-used $(CHECKS_FAULTS)/spares_no_flop.tsv)
	grep "^spare-cells: spare_c[0-9]*_dff_[0-9]*/QN drives a load" $(CHECKS_FAULTS)/spares_no_flop_cells.log
	$(call expect_fail,$(CHECKS_FAULTS)/spares_no_flop_chains.log,FAIL scan-chains,$(CHECKS_ODB) checks/scan_chains.py $(SCAN_DB) --spares-used $(CHECKS_FAULTS)/spares_no_flop.tsv)
	grep "^scan-chains: spare flop spare_c[0-9]*_dff_[0-9]* has D on .*, which no tie cell alone drives" $(CHECKS_FAULTS)/spares_no_flop_chains.log

# Control outputs after reset, on the RTL
four-state:
	python3 checks/four_state.py $(CHECKS_OUT)/four_state

four-state-fault:
	mkdir -p $(CHECKS_FAULTS)
	python3 tests/cases/four_state_lost_reset.py rtl/kp_stream_mux.sv $(CHECKS_FAULTS)/kp_stream_mux.sv
	$(call expect_fail,$(CHECKS_FAULTS)/four_state.log,FAIL four-state,python3 checks/four_state.py $(CHECKS_FAULTS)/four_state --replace rtl/kp_stream_mux.sv=$(CHECKS_FAULTS)/kp_stream_mux.sv)

# SLVT share and hold buffer area, on the final database
MIX_DB ?= $(FLOW_OUT)/final.odb

vt-share:
	$(CHECKS_ODB) checks/cell_mix.py $(MIX_DB)

vt-share-fault:
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/cell_mix_faults.py slvt $(MIX_DB) $(CHECKS_FAULTS)/slvt.odb
	$(call expect_fail,$(CHECKS_FAULTS)/slvt.log,FAIL vt-share,$(CHECKS_ODB) checks/cell_mix.py $(CHECKS_FAULTS)/slvt.odb)
	$(CHECKS_ODB) tests/cases/cell_mix_faults.py hold $(MIX_DB) $(CHECKS_FAULTS)/hold.odb
	$(call expect_fail,$(CHECKS_FAULTS)/hold.log,FAIL hold-buffers,$(CHECKS_ODB) checks/cell_mix.py $(CHECKS_FAULTS)/hold.odb)

# Reserved M7 bands, on the routed database
BANDS_DB ?= $(FLOW_OUT)/final.odb

m7-bands:
	$(CHECKS_ODB) checks/m7_bands.py $(BANDS_DB)

m7-bands-fault:
	mkdir -p $(CHECKS_FAULTS)
	$(CHECKS_ODB) tests/cases/m7_band_wire.py $(BANDS_DB) $(CHECKS_FAULTS)/band_wire.odb
	$(call expect_fail,$(CHECKS_FAULTS)/band_wire.log,FAIL m7-bands,$(CHECKS_ODB) checks/m7_bands.py $(CHECKS_FAULTS)/band_wire.odb)

# MBIST through the TAP on the netlist, following the hand-off TAP view. The
# fault is a stuck-at bit in the model of bank 6, which the run must report
# by the instance that the view gives for its mask bit.
MBIST_DB ?= $(SCAN_DB)
MBIST_FAULT := --plusarg +fault_macro=6 --plusarg +fault_addr=100 --plusarg +fault_bit=7 --plusarg +fault_value=1

mbist-netlist:
	$(NETLIST_SIM) mbist $(MBIST_DB) $(CHECKS_OUT)/mbist_netlist --tap-json $(TAP_VIEW) $(NETLIST_SIM_OPTIONS)

mbist-netlist-fault:
	mkdir -p $(CHECKS_FAULTS)
	$(call expect_fail,$(CHECKS_FAULTS)/mbist_netlist.log,FAIL mbist-netlist: .* failing macros u_mark.u_bank.6..u_ram.u_macro ,$(NETLIST_SIM) mbist $(MBIST_DB) $(CHECKS_FAULTS)/mbist_netlist --tap-json $(TAP_VIEW) $(NETLIST_SIM_OPTIONS) $(MBIST_FAULT))

# Damaged copies of the TAP view: MBIST_CTRL on an unused code, and another IDCODE
tap-json-fault:
	mkdir -p $(CHECKS_FAULTS)
	python3 tests/cases/tap_view_damage.py ctrl_opcode $(TAP_VIEW) $(CHECKS_FAULTS)/tap_ctrl_opcode.json
	$(call expect_fail,$(CHECKS_FAULTS)/tap_ctrl_opcode.log,FAIL mbist-netlist: .* no DONE,$(NETLIST_SIM) mbist $(MBIST_DB) $(CHECKS_FAULTS)/tap_ctrl_opcode --tap-json $(CHECKS_FAULTS)/tap_ctrl_opcode.json $(NETLIST_SIM_OPTIONS))
	python3 tests/cases/tap_view_damage.py idcode $(TAP_VIEW) $(CHECKS_FAULTS)/tap_idcode.json
	$(call expect_fail,$(CHECKS_FAULTS)/tap_idcode.log,FAIL mbist-netlist: .* IDCODE read,$(NETLIST_SIM) mbist $(MBIST_DB) $(CHECKS_FAULTS)/tap_idcode --tap-json $(CHECKS_FAULTS)/tap_idcode.json $(NETLIST_SIM_OPTIONS))
