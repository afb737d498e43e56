# Atomic cache

SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/top.mk
include flow/top_route.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/clocks.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 12

.PHONY: help deps ci function function-bank function-top early check

help:
	@echo "make deps       install the Debian packages the project uses"
	@echo "make ci         the checks that run on every landing"
	@echo "make tb         every testbench run in the simulator"
	@echo "make model      the protocol and pipeline models"
	@echo "make bank-place the bank through detailed placement"
	@echo "make top-place  the top through detailed placement"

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
