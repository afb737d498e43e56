# Atomic cache top flow through detailed placement

ifndef BANK_VIEW_DIR
include flow/views.mk
endif

TOP_THREADS := 6
TOP_BUILD := build/atomic_cache
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_RESULTS := $(TOP_BUILD)/results/asap7/atomic_cache/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CONFIG := flow/atomic_cache/config.mk
TOP_SDC := constraints/atomic_cache/top.sdc
TOP_MODE_SDC := $(foreach mode,func shift mbist,constraints/atomic_cache/$(mode).sdc)

# The top's own RTL; the bank stands in as a hard macro
TOP_RTL = rtl/atc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/ctl/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Bank views from the bank flow's abstract, one Liberty file per corner
# The fast corner, where the top repairs hold, takes the hold twin, whose outputs give their
# earliest clock-to-output. With the latest, flat timing of a trial of run r17 missed hold by
# 0.8 ps at FF from bank 1's response queue into the strip.
BANK_LEF = $(BANK_VIEW_DIR)/cache_bank.lef
BANK_LIB_SLOW = $(BANK_VIEW_DIR)/cache_bank_slow.lib
BANK_LIB_FAST = $(BANK_VIEW_DIR)/cache_bank_fast_hold.lib

# Kit views: slow corner for synthesis, RVT ahead of LVT, the bank last
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_SYNTH_LIBS = $(foreach vt,RVT LVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) $(abspath $(BANK_LIB_SLOW))
TOP_SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(BANK_LEF))

# DFFHQx4 has no scan twin, and LVT flops would break the RVT base
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_BUILD)) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/synth.v) BANK_LEF=$(abspath $(BANK_LEF)) \
  BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) $(ORFS_TOOL_VARS)

# Write the DEF of a saved stage, and copy both under the build folder's stage names
define top_stage_def
	$(call stage_def,$(TOP_ORFS),$(TOP_RESULTS),$(1))
	@cp $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2).odb
	@cp $(TOP_RESULTS)/$(1).def $(TOP_BUILD)/$(2).def
endef

.PHONY: top-synth top-floorplan top-gpl top-place top-early top-check top-picture FORCE

# Units that keep their borders in synthesis, so that a fence finds all their cells by name.
# The merge stages keep the chains in column order, and the queues and column buffers stay whole under their column.
TOP_KEEP_MODULES := atc_merge_stage atc_bank_queue atc_column_buffer

# Synthesis, after the bank's views
$(TOP_STAMPS)/synth.sum: $(BANK_VIEW_FILES) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(BANK_LIB_SLOW) $(BANK_LEF) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_LIBS) $(TOP_KEEP_MODULES))

# The setting is private, or the bank's synthesis would inherit it as a prerequisite and fail on the unknown modules
$(TOP_SYNTH)/synth.v: private export SYNTH_KEEP_MODULES := $(TOP_KEEP_MODULES)
$(TOP_SYNTH)/synth.v: $(TOP_STAMPS)/synth.sum
	@echo "Synthesizing atomic_cache from $(words $(TOP_RTL)) files, cache_bank as a macro"
	$(call run_synthesis,atomic_cache,$(TOP_SYNTH),$(TOP_RTL),$(abspath $(TOP_SDC)),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$(TOP_SYNTH_DONT_USE),$(TOP_THREADS),core_rst_n fabric_rst_n jtag_trst_n)
	cp $@ $(TOP_BUILD)/synth.v

top-synth: $(TOP_SYNTH)/synth.v

# Floorplan: constraint names, outline, pins, scan flops, banks, rows, taps and grid
TOP_FLOORPLAN_INPUTS = $(TOP_SYNTH)/synth.v $(TOP_CONFIG) $(TOP_SDC) $(TOP_MODE_SDC) flow/pins/atomic_cache.pins $(BANK_LEF) $(BANK_LIB_SLOW) \
  $(BANK_LIB_FAST) $(addprefix flow/atomic_cache/,pins.tcl macros.tcl check_banks.tcl tapcell.tcl pdn.tcl fastroute.tcl) \
  $(addprefix flow/,check_sdc.tcl pin_order.tcl scan_clock.tcl scan_swap.tcl check_macros.tcl tapcell.tcl check_supplies.tcl write_def.tcl)

$(TOP_STAMPS)/floorplan.sum: $(TOP_SYNTH)/synth.v $(BANK_VIEW_FILES) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS))

$(TOP_RESULTS)/2_floorplan.def: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP_RESULTS)
	$(call check_sdc_names,$(TOP_ORFS),$(TOP_SYNTH)/synth.v,$(TOP_SDC) $(TOP_MODE_SDC))
	@cp $(TOP_SYNTH)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@echo "Floorplan of atomic_cache"
	@$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_stage_def,2_floorplan,floorplan)

top-floorplan: $(TOP_RESULTS)/2_floorplan.def

# Global placement: a first placement, scan stitching, then the timed placement
TOP_GPL_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/atomic_cache/regions.tcl \
  $(addprefix flow/,scan_clock.tcl scan_stitch.tcl check_constraints.tcl)

$(TOP_STAMPS)/gpl.sum: $(TOP_RESULTS)/2_floorplan.def FORCE
	$(call content_stamp,$(TOP_GPL_INPUTS),$(TOP_ORFS))

$(TOP_RESULTS)/3_3_place_gp.def: $(TOP_STAMPS)/gpl.sum
	@echo "Global placement of atomic_cache"
	@$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call top_stage_def,3_3_place_gp,place_gp)

top-gpl: $(TOP_RESULTS)/3_3_place_gp.def

# Repair, setup repair and detailed placement
$(TOP_STAMPS)/place.sum: $(TOP_RESULTS)/3_3_place_gp.def FORCE
	$(call content_stamp,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_CONFIG) flow/atomic_cache/repair_place.tcl,$(TOP_ORFS))

$(TOP_RESULTS)/3_5_place_dp.def: $(TOP_STAMPS)/place.sum
	@echo "Repair and detailed placement of atomic_cache"
	@$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call top_stage_def,3_5_place_dp,placed)

top-place: $(TOP_RESULTS)/3_5_place_dp.def

# Picture of the placed top
TOP_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(BANK_LEF))

$(TOP_BUILD)/placed.png: $(TOP_RESULTS)/3_5_place_dp.def flow/picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(abspath $(TOP_BUILD)/placed.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

top-picture: $(TOP_BUILD)/placed.png

# Early sign-off of the constraints on the synthesized top, with the bank's views
TOP_EARLY_INPUT ?= $(TOP_SYNTH)/synth.v

top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/atomic_cache.toml -j $(TOP_THREADS) --early $(TOP_EARLY_INPUT) -D bank_views=$(BANK_VIEW_DIR) \
	  --out $(TOP_BUILD)/early

# Floorplan and scan targets of the placed top
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_5_place_dp.def

top-check: $(TOP_CHECK_DEF) $(BANK_LEF)
	$(PYTHON) scripts/check_floorplan.py --level top --config $(TOP_CONFIG) --def $(TOP_CHECK_DEF) --lef $(BANK_LEF) \
	  --chains $(TOP_RESULTS)/scan_chains.txt --bank-chains $(BANK_RESULTS)/scan_chains.txt
