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

# Stage files of each level in flow order, as its flow writes them
CELL_GROWTH_STAGES_cache_bank := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_cts 5_1_grt 5_route 6_final
CELL_GROWTH_STAGES_atomic_cache := 2_floorplan 3_3_place_gp 3_5_place_dp 4_cts 5_1_grt 5_route 6_final

# A saved run (CELL_GROWTH_RUN=build/r14) keeps each level's synth, results and logs folders side by side
CELL_GROWTH_RUN ?=
cell_growth_synth = $(if $(CELL_GROWTH_RUN),$(CELL_GROWTH_RUN)/$(1)/synth,build/$(1)/synth)/synth.v
cell_growth_results = $(if $(CELL_GROWTH_RUN),$(CELL_GROWTH_RUN)/$(1)/results,build/$(1)/results/asap7/$(1)/base)
cell_growth_logs = $(if $(CELL_GROWTH_RUN),$(CELL_GROWTH_RUN)/$(1)/logs,build/$(1)/logs/asap7/$(1)/base)

.PHONY: sram-enables cell-stats cell-growth reset-xcheck checks timing-model-check timing-model-check-selftest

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

# Cells added from synthesis to the final netlist, by cause, checked against the stage logs
cell-growth:
	@mkdir -p $(CHECKS_BUILD)/cell_growth
	@status=0; \
	$(foreach level,$(CELL_STATS_LEVELS), \
	  $(PYTHON) scripts/cell_growth.py --top $(level) --synth $(call cell_growth_synth,$(level)) \
	    --results $(call cell_growth_results,$(level)) --logs $(call cell_growth_logs,$(level)) \
	    --stages $(CELL_GROWTH_STAGES_$(level)) $(if $(LAYOUT_LOG_COUNTS),--log-counts $(LAYOUT_LOG_COUNTS)) \
	    --rst $(CHECKS_BUILD)/cell_growth/$(level).rst || status=1;) \
	exit $$status

# Control outputs from an all-X start, on the RTL and on both synthesized netlists
reset-xcheck: $(BANK_SYNTH)/synth.v $(TOP_SYNTH)/synth.v
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' CELL_MODELS=$(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  XCHECK_BUILD=$(CHECKS_BUILD)/reset_xcheck scripts/reset_xcheck.sh

# Hand-off timing views against the netlist, SPEF and constraints that they stand for
TIMING_MODEL_HANDOFF ?= $(or $(HANDOFF_DIR),build/handoff)
TIMING_MODEL_BANK_VIEWS ?= $(or $(BANK_VIEW_DIR),build/cache_bank/views)
TIMING_MODEL_CPUS ?= 10,11
TIMING_MODEL_ARGS ?=
TIMING_MODEL_RUN = $(PYTHON) scripts/timing_model_check.py --handoff $(TIMING_MODEL_HANDOFF) \
  --bank-views $(TIMING_MODEL_BANK_VIEWS) --cpus $(TIMING_MODEL_CPUS)

timing-model-check:
	$(TIMING_MODEL_RUN) --out $(CHECKS_BUILD)/timing_model $(TIMING_MODEL_ARGS)

# The check must fail on a view with one output's clock-to-output arcs 30 ps fast, and on the
# slow view given as the fast one
timing-model-check-selftest:
	$(TIMING_MODEL_RUN) --corners ss --edit-arc 'l2_req_addr[29]' -30 --out $(CHECKS_BUILD)/timing_model_selftest_arc \
	  --expect-fail 'output l2_req_addr[29] setup: the model is optimistic'
	$(TIMING_MODEL_RUN) --corners ff --view ff $(TIMING_MODEL_HANDOFF)/atomic_cache_slow.lib \
	  --out $(CHECKS_BUILD)/timing_model_selftest_corner --expect-fail 'ff: the view'

checks: sram-enables cell-stats reset-xcheck
