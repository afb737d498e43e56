# Atomic cache

SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/top.mk
include flow/top_route.mk
include flow/handoff.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/clocks.mk
include scripts/power.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 12
# Extra options of both levels' sign-off runs, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: help deps ci function function-bank function-top early check signoff signoff-bank signoff-top \
  own-checks signoff-bank-run signoff-top-run release release-bank release-top

help:
	@echo "make deps       install the Debian packages the project uses"
	@echo "make ci         the checks that run on every landing"
	@echo "make tb         every testbench run in the simulator"
	@echo "make model      the protocol and pipeline models"
	@echo "make bank-place the bank through detailed placement"
	@echo "make top-place  the top through detailed placement"
	@echo "make -k signoff both levels to GDS, their sign-off, hand-off views and own checks"
	@echo "make release    the release runs of both levels, after make signoff SIGNOFF_FLAGS=--record"

deps:
	scripts/install_deps.sh

# Lock, design, testbench and mutant checks of both levels
function-top:
	signoff run signoff/atomic_cache.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-atomic_cache

function-bank:
	signoff run signoff/cache_bank.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-cache_bank

function: function-top function-bank

# Constraints of both levels before routing
early: bank-early top-early

# Floorplan and scan targets of the placed bank
check: bank-check

ci: function bank-gpl bank-equivalence early check

# Sign-off of the routed bank, then of the top, which reads the bank's verdict
# Each run keeps its exit status, so that the top is judged even when the bank's run fails;
# signoff-bank and signoff-top then fail on it.
signoff-bank-run: bank-final bank-views
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/cache_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cache_bank; \
	  echo $$? > $(SIGNOFF_OUT)/cache_bank.status

signoff-top-run: top-final signoff-bank-run
	signoff run signoff/atomic_cache.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/atomic_cache; \
	  echo $$? > $(SIGNOFF_OUT)/atomic_cache.status

signoff-bank: signoff-bank-run
	@exit $$(cat $(SIGNOFF_OUT)/cache_bank.status)

signoff-top: signoff-top-run
	@exit $$(cat $(SIGNOFF_OUT)/atomic_cache.status)

# The project's own checks on the final layouts; each runs even when another fails
FINAL_BANK_NETLIST := $(BANK_RESULTS)/6_final.v
FINAL_TOP_RESULTS := $(TOP_RESULTS)
FINAL_TOP_NETLIST := $(FINAL_TOP_RESULTS)/6_final.v
OWN_CHECKS := scan-flush scan-flush-selftest clock-report flat-timing power-runs sram-enables cell-stats cell-growth bank-views-check
OWN_CHECKS += top-congestion timing-model-check
OWN_CHECK_TOP_VARS = CLOCK_TOP_DEF=$(FINAL_TOP_RESULTS)/6_final.def CLOCK_TOP_SPEF=$(FINAL_TOP_RESULTS)/6_final.spef \
  FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_TOP_SPEF=$(FINAL_TOP_RESULTS)/6_final.spef \
  POWER_TOP_RESULTS=$(FINAL_TOP_RESULTS) SCAN_TOP_RESULTS=$(FINAL_TOP_RESULTS)

own-checks: bank-final top-final handoff
	@failed=""; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target $(OWN_CHECK_TOP_VARS) || failed="$$failed $$target"; done; \
	$(MAKE) --no-print-directory bank-check BANK_CHECK_DEF=$(BANK_RESULTS)/6_final.def || failed="$$failed bank-check"; \
	$(MAKE) --no-print-directory top-check TOP_CHECK_DEF=$(FINAL_TOP_RESULTS)/6_final.def || failed="$$failed top-check"; \
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' CELL_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/stdcell XCHECK_BUILD=$(CHECKS_BUILD)/reset_xcheck_final \
	  BANK_NETLIST=$(FINAL_BANK_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	  scripts/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; echo "Own checks passed"

# Release runs of both levels, which compare their figures with the record that signoff wrote
# with SIGNOFF_FLAGS=--record, so they follow it in a run of their own
release-bank:
	signoff run signoff/cache_bank.toml -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release-cache_bank; \
	  echo $$? > $(SIGNOFF_OUT)/release-cache_bank.status

release-top:
	signoff run signoff/atomic_cache.toml -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release-atomic_cache; \
	  echo $$? > $(SIGNOFF_OUT)/release-atomic_cache.status

release: release-bank release-top
	@exit $$(( $$(cat $(SIGNOFF_OUT)/release-cache_bank.status) | $$(cat $(SIGNOFF_OUT)/release-atomic_cache.status) ))

# Everything from a clean checkout: layouts, sign-off of both levels, hand-off views, own checks
# Run it with -k, so that every part runs when one fails.
signoff: signoff-bank signoff-top handoff own-checks
