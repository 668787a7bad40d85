export TMPDIR := /tmp
BUILD := build
RANGE_DESCRIPTORS ?= 27
THREADS ?= 8

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
include $(wildcard model/*.mk)
include $(wildcard scripts/*.mk)

.PHONY: ci
ci:
	scripts/ci_steps.sh

# routed design against router violations and negative slack, less what signoff/pending lists
.PHONY: final_check final_check_case
final_check:
	FLOW_DIR=$(BUILD)/flow scripts/check_final.sh

final_check_case:
	@if FLOW_DIR=tests/cases/final_bad PENDING=/dev/null scripts/check_final.sh > $(BUILD)/final_check_case.log; then \
	  echo "final check: passed a bad design"; exit 1; \
	elif grep -q '^FAIL router_drc' $(BUILD)/final_check_case.log && grep -q '^FAIL final_setup_func_ss' $(BUILD)/final_check_case.log \
	    && grep -q '^FAIL final_setup_func_6400_ss: worst slack -' $(BUILD)/final_check_case.log \
	    && grep -q '^FAIL spare_cells' $(BUILD)/final_check_case.log && grep -q '^FAIL hold_budget_func: over: ' $(BUILD)/final_check_case.log \
	    && grep -q '^FAIL hold_budget_func_6400: rows over their budget: clk_core to clk_phy' $(BUILD)/final_check_case.log \
	    && grep -q '^FAIL electrical_func_ss: 5 pins' $(BUILD)/final_check_case.log \
	    && grep -q '^FAIL slvt_share: over: SLVT cells are 40.10%' $(BUILD)/final_check_case.log; then \
	  echo "final check: failed on the bad design as it must"; \
	else echo "final check: did not run, see $(BUILD)/final_check_case.log"; exit 1; fi

# the whole sign-off: the layout from the committed files, the sign-off command on it, and the
# project's own checks; every step runs, and the target fails if any did
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and make release runs the
# whole sign-off at the release bars, which compare the figures with that record
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
# one layout, signed off at 1.5 GHz and at 1.6 GHz, one configuration after the other
SIGNOFF_CONFIGS := potto_mfi potto_mfi_6400
.PHONY: signoff release
release:
	$(MAKE) THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS=--release signoff

signoff:
	@status=0; \
	$(MAKE) THREADS=$(THREADS) final gds views || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) THREADS=$(THREADS) floorplan_check shift_sim reset_xcheck final_check abstract_check || status=1; \
	$(MAKE) THREADS=$(THREADS) EQUIV_NETLIST=$(BUILD)/flow/final/potto_mfi.v equiv || status=1; \
	exit $$status
