# Cache bank views for the top

ifndef BANK_RESULTS
include flow/flow.mk
endif

BANK_VIEW_THREADS := 4
BANK_VIEW_DIR := $(BANK_BUILD)/views
BANK_VIEW_SDC := constraints/cache_bank/views.sdc
BANK_VIEW_CORNERS := slow typ fast

# Placed stage until the bank is routed, then BANK_VIEW_STAGE=6_final
BANK_VIEW_STAGE ?= 3_place
BANK_VIEW_DB = $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb
BANK_VIEW_FILES = $(BANK_VIEW_DIR)/cache_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEW_DIR)/cache_bank_$(corner).lib)

BANK_VIEW_ORFS = $(BANK_ORFS) NUM_CORES=$(BANK_VIEW_THREADS) LOG_DIR=$(abspath $(BANK_VIEW_DIR))/logs

.PHONY: bank-views bank-views-check

# Placed databases, written with the placement's DEF
$(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_5_place_dp.odb: $(BANK_RESULTS)/3_5_place_dp.def ;

# Views follow the database, the constraints and this step's settings
$(BANK_VIEW_DIR)/views.sum: $(BANK_VIEW_DB) FORCE
	$(call content_stamp,$(BANK_VIEW_DB) $(BANK_SDC) $(BANK_VIEW_SDC) $(BANK_CONFIG) flow/write_views.tcl,$(BANK_VIEW_STAGE) $(BANK_VIEW_CORNERS) $(BANK_VIEW_ORFS))

# Write one corner's timing view, and the abstract where a LEF is named
define corner_views
	@echo "Writing the $(1) views of cache_bank from $(BANK_VIEW_STAGE)"
	@start=$$(date +%s); \
	VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_DB=$(abspath $(BANK_VIEW_DB)) VIEW_SDC=$(abspath $(BANK_VIEW_SDC)) VIEW_DIR=$(abspath $(BANK_VIEW_DIR)) \
	$(BANK_VIEW_ORFS) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$(1) > /dev/null \
	  || { tail -20 $(BANK_VIEW_DIR)/logs/views_$(1).log; exit 1; }; \
	echo "Wrote the $(1) views in $$(( $$(date +%s) - start )) s"
endef

# Each corner runs in a session of its own, because with several corners loaded every view gets the slow clock-to-output
$(BANK_VIEW_FILES) &: $(BANK_VIEW_DIR)/views.sum
	$(call corner_views,slow,$(abspath $(BANK_VIEW_DIR))/cache_bank.lef)
	$(call corner_views,typ,)
	$(call corner_views,fast,)

bank-views: $(BANK_VIEW_FILES)

# Outline, pins, arcs and corner order of the views
bank-views-check: $(BANK_VIEW_FILES)
	$(PYTHON) scripts/check_views.py --views $(BANK_VIEW_DIR) --design $(BANK_DESIGN) --config $(BANK_CONFIG)
