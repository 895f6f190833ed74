# Kingpost-DTE build

.PHONY: all test signoff model ci-bench ci-depths ci-early ci-checks fault-patches
all: place

include model/model.mk
include tb/tb.mk
include flow/liberty.mk
include flow/flow.mk
include flow/route.mk
include flow/checks.mk
include checks/checks.mk
include formal/formal.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/kingpost.toml

# Lock, design, testbench, coverage and mutant checks
SIGNOFF_CI_OUT := build/signoff-ci
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)

# Early sign-off of the constraints and taps on the placed design. The
# database is taken after the scan stitch, because with the chains still open
# the scan_out false paths of func and mbist match no path.
SIGNOFF_EARLY_OUT := build/signoff-early
EARLY_DB := $(CI_DB)
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out $(SIGNOFF_EARLY_OUT)

# Target checks on the database that CI placed. Make is told not to rebuild
# the database here, so that a failed placement fails these steps instead of
# running the flow a second time.
ci-checks:
	$(MAKE) --no-print-directory -o $(EARLY_DB) check-targets check-targets-fault CHECK_DB=$(EARLY_DB)

# Tests run by CI
# Every step runs even when an earlier one fails, so that one failure does
# not hide the others, and the target fails at the end if any step failed.
CI_STEPS := ci-bench ci-depths ci-place ci-early ci-checks
CI_LOG := build/ci
test:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/steps.txt; passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step started at $$(date -u +%H:%M:%S)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	  seconds=$$(($$(date +%s) - start)); \
	  echo "=== $$step $$result in $$seconds s"; \
	  echo "$$step $$result $$seconds" >> $(CI_LOG)/steps.txt; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout: the flow to GDS, the command's complete
# run, and the project's own netlist and layout checks on the final database
SIGNOFF_FULL_OUT := build/signoff-full
signoff: $(FLOW_OUT)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory netlist-checks || failed="$$failed netlist-checks"; \
	$(MAKE) --no-print-directory netlist-faults || failed="$$failed netlist-faults"; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"

# Sign-off's fault case of the RTL mends: release 1.2's RTL put back in every
# file of rtl/ that has changed since, which the bench must fail
RELEASE_RTL_COMMIT := 67d6542
RTL_FAULT_PATCH := tests/faults/rtl_as_released.patch
fault-patches:
	@git rev-parse --verify --quiet $(RELEASE_RTL_COMMIT)^{commit} > /dev/null || \
	  { echo "FAIL fault-patches: commit $(RELEASE_RTL_COMMIT) is not in this clone"; exit 1; }
	echo "deliberate test bug, written by make fault-patches: rtl/ as released in 1.2 (commit $(RELEASE_RTL_COMMIT)) in every file changed since" > $(RTL_FAULT_PATCH).new
	git --no-pager diff -R --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/ $(RELEASE_RTL_COMMIT) -- rtl/ >> $(RTL_FAULT_PATCH).new
	mv $(RTL_FAULT_PATCH).new $(RTL_FAULT_PATCH)
	@files=$$(git --no-pager diff --name-only $(RELEASE_RTL_COMMIT) -- rtl/); \
	echo "fault-patches: wrote $(RTL_FAULT_PATCH), which sets $$(echo $$files | wc -w) of the files in rtl/ back to commit $(RELEASE_RTL_COMMIT)"; \
	for file in $$files; do echo "fault-patches:   $$file"; done
