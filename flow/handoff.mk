# Hand-off views of the atomic cache

ifndef TOP_RESULTS
include flow/top.mk
endif

HANDOFF_TOP_RESULTS := $(TOP_RESULTS)

HANDOFF_DIR := build/handoff
HANDOFF_SDC := constraints/atomic_cache/views.sdc
HANDOFF_ORFS = $(TOP_ORFS) NUM_CORES=4 LOG_DIR=$(abspath $(HANDOFF_DIR))/logs \
  TYP_LIB_FILES='$(TC_NLDM_LIB_FILES_TOP) $(abspath $(BANK_VIEW_DIR))/cache_bank_typ.lib'
TC_NLDM_LIB_FILES_TOP = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*)))
HANDOFF_MODES := func shift mbist

# Edge at the clock pins for each corner's view, as the hand-off constraints' BUFx4 gives it
HANDOFF_CLOCK_EDGE_slow := 36
HANDOFF_CLOCK_EDGE_typ := 22
HANDOFF_CLOCK_EDGE_fast := 16

# Pin limits of the views: the kit's edge limit at every input, and at every output the least
# load that top.sdc sizes the port drivers for
HANDOFF_VIEW_LIMITS := VIEW_MAX_TRANSITION=320 VIEW_MAX_CAPACITANCE=10
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/atomic_cache,.gds .lef _slow.lib _typ.lib _fast.lib _slow_hold.lib _typ_hold.lib _fast_hold.lib .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(addprefix $(HANDOFF_DIR)/cache_bank,.v .spef _slow.lib _typ.lib _fast.lib _slow_hold.lib _typ_hold.lib _fast_hold.lib)

.PHONY: handoff

# Write one view of the routed top in a session of its own: $(call top_view,CORNER or abstract,STAGE FILE,TOOL SETTINGS)
top_view_command = VIEW_CORNER=$(1) VIEW_CLOCK_EDGE=$(HANDOFF_CLOCK_EDGE_$(1)) VIEW_SPEF=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.spef VIEW_LEF=$(abspath $(HANDOFF_DIR))/atomic_cache.lef VIEW_DB=$(abspath $(2)) VIEW_SDC=$(abspath $(HANDOFF_SDC)) $(HANDOFF_VIEW_LIMITS) VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(HANDOFF_ORFS) $(3) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$(1) > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/views_$(1).log; exit 1; }
define top_view
	@echo "Writing the $(1) view of atomic_cache"
	@$(call top_view_command,$(1),$(2),$(3))
endef

# The three timing views side by side, since each measures every input's paths twice (about 20 minutes at SS)
define top_timing_views
	@echo "Writing the slow, typ and fast views of atomic_cache, side by side"
	@( $(call top_view_command,slow,$(1),$(2)) ) & slow=$$!; \
	( $(call top_view_command,typ,$(1),$(2)) ) & typ=$$!; \
	( $(call top_view_command,fast,$(1),$(2)) ) & fast=$$!; \
	status=0; for pid in $$slow $$typ $$fast; do wait $$pid || status=1; done; exit $$status
endef

# Write one mode's constraints with every value resolved: $(call mode_sdc,MODE)
define mode_sdc
	@MODE_SDC=$(abspath constraints/atomic_cache/$(1).sdc) OUT_SDC=$(abspath $(HANDOFF_DIR))/atomic_cache_$(1).sdc \
	VIEW_DB=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.def $(HANDOFF_ORFS) $(LAYOUT_TIMING_TOOL_VARS) run RUN_SCRIPT=$(abspath flow/write_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$(1) > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/sdc_$(1).log; exit 1; }

endef

# Layout, netlist, parasitics and constraints of the routed top, and its abstract and timing views
$(HANDOFF_FILES) &: $(HANDOFF_TOP_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.gds $(BANK_VIEW_FILES) $(HANDOFF_SDC) flow/write_views.tcl flow/write_sdc.tcl flow/handoff.mk
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/atomic_cache.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/atomic_cache.v
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF_DIR)/cache_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(HANDOFF_DIR)/cache_bank.spef
	$(foreach corner,slow typ fast,cp $(BANK_VIEW_DIR)/cache_bank_$(corner).lib $(BANK_VIEW_DIR)/cache_bank_$(corner)_hold.lib $(HANDOFF_DIR);)
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/atomic_cache.spef
	$(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode)))
	$(call top_view,abstract,$(HANDOFF_TOP_RESULTS)/6_final.odb,)
	$(call top_timing_views,$(HANDOFF_TOP_RESULTS)/6_final.v,$(VIEW_TIMING_TOOL_VARS))

handoff: $(HANDOFF_FILES)
