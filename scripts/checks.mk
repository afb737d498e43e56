# Project checks outside sign-off

ifndef TOOLS_DIR
include tools/tools.mk
endif

PYTHON ?= python3
CHECKS_BUILD := build/checks
CHECKS_THREADS := 4

# Netlists of each level: the synthesized one and the latest placed one, with its DEF where there is one
CELL_STATS_LEVELS := cache_bank atomic_cache
CELL_STATS_STAGES := 6_final 5_route 4_cts 3_5_place_dp 3_3_place_gp
cell_stats_placed = $(firstword $(wildcard $(foreach stage,$(CELL_STATS_STAGES),build/$(1)/results/asap7/$(1)/base/$(stage).v)))
cell_stats_netlists = $(wildcard build/$(1)/synth/synth.v) $(call cell_stats_placed,$(1))

.PHONY: sram-enables cell-stats reset-xcheck checks

# SRAM enables of the idle, partial, workload and bist runs
sram-enables:
	$(PYTHON) scripts/sram_enables.py --build $(CHECKS_BUILD)/sram_enables --jobs $(CHECKS_THREADS)

# Cell counts, threshold voltages and clock gating of every netlist found
cell-stats:
	@status=0; \
	$(foreach level,$(CELL_STATS_LEVELS), \
	  $(if $(strip $(call cell_stats_netlists,$(level))),,echo "cell-stats: no netlist of $(level)"; status=1;) \
	  $(foreach netlist,$(call cell_stats_netlists,$(level)), \
	    $(PYTHON) scripts/cell_stats.py $(netlist) --top $(level) \
	      $(if $(wildcard $(netlist:.v=.def)),--def $(netlist:.v=.def)) || status=1;)) \
	exit $$status

# Control outputs from an all-X start, on the RTL and on each synthesized netlist
reset-xcheck:
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' CELL_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  XCHECK_BUILD=$(CHECKS_BUILD)/reset_xcheck scripts/reset_xcheck.sh

checks: sram-enables cell-stats reset-xcheck
