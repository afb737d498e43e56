# Cache bank flow through detailed placement

ifndef TOOLS_DIR
include tools/tools.mk
endif

BANK_THREADS := 8
BANK_DESIGN ?= designs/cache_bank.json
BANK_BUILD := build/cache_bank
BANK_SYNTH := $(BANK_BUILD)/synth
BANK_RESULTS := $(BANK_BUILD)/results/asap7/cache_bank/base
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_CONFIG := flow/cache_bank/config.mk
BANK_SDC := constraints/cache_bank/bank.sdc
BANK_MODE_SDC := $(foreach mode,func shift mbist,constraints/cache_bank/$(mode).sdc)
PYTHON ?= python3

# RTL files in the design's order, each folder's files sorted
BANK_RTL = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(BANK_DESIGN))

# Kit views: slow corner for synthesis, RVT ahead of LVT, SRAMs last
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
BANK_MACROS := fakeram_32x46 fakeram_256x128 fakeregfile_64x64
BANK_SYNTH_LIBS = $(foreach vt,RVT LVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
  $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
BANK_SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, and LVT flops would break the RVT base
BANK_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

BANK_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) \
  WORK_HOME=$(abspath $(BANK_BUILD)) NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS='$(BANK_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(BANK_SYNTH)/synth.v) $(ORFS_TOOL_VARS)

# Rewrite a stamp only when the sums of its inputs or settings change, so that stages follow content, not dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F:.sum=) changed"; fi
endef

# Write the DEF and netlist of a saved stage: $(call stage_def,ORFS,RESULTS,STAGE)
define stage_def
	@echo "Writing the DEF and netlist of $(3)"
	@ODB_FILE=$(abspath $(2))/$(3).odb DEF_FILE=$(abspath $(2))/$(3).def \
	$(1) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(3)_def > /dev/null
endef

# Check that every name in each constraint file matches the netlist: $(call check_sdc_names,ORFS,NETLIST,SDC_FILES)
define check_sdc_names
	@for sdc in $(3); do \
	  echo "Checking the names in $$sdc"; \
	  CHECK_SDC=$(CURDIR)/$$sdc CHECK_NETLIST=$(abspath $(2)) \
	    $(1) run RUN_SCRIPT=$(abspath flow/check_sdc.tcl) RUN_LOG_NAME_STEM=check_sdc_$$(basename $$sdc .sdc) || exit 1; \
	done
endef

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-equivalence bank-early bank-check FORCE

# Synthesis
$(BANK_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(BANK_DESIGN) $(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BANK_SYNTH_DONT_USE) $(BANK_SYNTH_LIBS))

$(BANK_SYNTH)/synth.v: $(BANK_STAMPS)/synth.sum
	@echo "Synthesizing cache_bank from $(words $(BANK_RTL)) files"
	$(call run_synthesis,cache_bank,$(BANK_SYNTH),$(BANK_RTL),$(abspath $(BANK_SDC)),$(BANK_SYNTH_LIBS),$(BANK_SYNTH_LEFS),$(BANK_SYNTH_DONT_USE),$(BANK_THREADS),core_rst_n)

bank-synth: $(BANK_SYNTH)/synth.v

# Floorplan: constraint names, outline, scan flops, pins, macros, taps and grid
BANK_FLOORPLAN_INPUTS = $(BANK_SYNTH)/synth.v $(BANK_CONFIG) $(BANK_SDC) $(BANK_MODE_SDC) flow/pins/cache_bank.pins \
  $(addprefix flow/,check_sdc.tcl scan_clock.tcl scan_swap.tcl pin_order.tcl pins.tcl cache_bank/macros.tcl check_macros.tcl tapcell.tcl cache_bank/pdn.tcl check_supplies.tcl write_def.tcl)

$(BANK_STAMPS)/floorplan.sum: $(BANK_SYNTH)/synth.v FORCE
	$(call content_stamp,$(BANK_FLOORPLAN_INPUTS),$(BANK_ORFS))

$(BANK_RESULTS)/2_floorplan.def: $(BANK_STAMPS)/floorplan.sum
	@mkdir -p $(BANK_RESULTS)
	$(call check_sdc_names,$(BANK_ORFS),$(BANK_SYNTH)/synth.v,$(BANK_SDC) $(BANK_MODE_SDC))
	@cp $(BANK_SYNTH)/synth.v $(BANK_RESULTS)/1_2_yosys.v
	@cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	@echo "Floorplan of cache_bank"
	@$(BANK_ORFS) do-1_synth do-floorplan
	$(call stage_def,$(BANK_ORFS),$(BANK_RESULTS),2_floorplan)

bank-floorplan: $(BANK_RESULTS)/2_floorplan.def

# Global placement: a first placement, scan stitching, then the timed placement
BANK_GPL_INPUTS = $(BANK_RESULTS)/2_floorplan.odb $(BANK_CONFIG) $(addprefix flow/,scan_clock.tcl scan_stitch.tcl check_constraints.tcl)

$(BANK_STAMPS)/gpl.sum: $(BANK_RESULTS)/2_floorplan.def FORCE
	$(call content_stamp,$(BANK_GPL_INPUTS),$(BANK_ORFS))

$(BANK_RESULTS)/3_3_place_gp.def: $(BANK_STAMPS)/gpl.sum
	@echo "Global placement of cache_bank"
	@$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_def,$(BANK_ORFS),$(BANK_RESULTS),3_1_place_gp_skip_io)
	$(call stage_def,$(BANK_ORFS),$(BANK_RESULTS),3_3_place_gp)

bank-gpl: $(BANK_RESULTS)/3_3_place_gp.def

# Repair and detailed placement
$(BANK_STAMPS)/place.sum: $(BANK_RESULTS)/3_3_place_gp.def FORCE
	$(call content_stamp,$(BANK_RESULTS)/3_3_place_gp.odb $(BANK_CONFIG),$(BANK_ORFS))

$(BANK_RESULTS)/3_5_place_dp.def: $(BANK_STAMPS)/place.sum
	@echo "Repair and detailed placement of cache_bank"
	@$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_def,$(BANK_ORFS),$(BANK_RESULTS),3_4_place_resized)
	$(call stage_def,$(BANK_ORFS),$(BANK_RESULTS),3_5_place_dp)

bank-place: $(BANK_RESULTS)/3_5_place_dp.def

# Equivalence of the placed netlist to the RTL
BANK_EQUIV_NETLIST ?= $(BANK_RESULTS)/3_3_place_gp.v
BANK_EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
  $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

bank-equivalence: $(BANK_EQUIV_NETLIST)
	$(call run_equivalence,cache_bank,$(BANK_BUILD)/equivalence,$(BANK_RTL),$(BANK_EQUIV_NETLIST),$(BANK_SYNTH)/hints,$(BANK_EQUIV_LIBS),core_clk,$(BANK_THREADS),core_rst_n)

$(BANK_RESULTS)/%.v: $(BANK_RESULTS)/%.def ;

# Early sign-off of the constraints and taps on the placed design
BANK_SIGNOFF ?= signoff/cache_bank.toml
BANK_EARLY_DEF ?= $(BANK_RESULTS)/3_3_place_gp.def

bank-early: $(BANK_EARLY_DEF)
	signoff run $(BANK_SIGNOFF) -j $(BANK_THREADS) --early $(BANK_EARLY_DEF) --out $(BANK_BUILD)/early

# Floorplan and scan targets on the finished bank, whose utilization the outline is set from
BANK_CHECK_DEF ?= $(BANK_RESULTS)/6_final.def

bank-check: $(BANK_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --level bank --config $(BANK_CONFIG) --def $(BANK_CHECK_DEF) --chains $(BANK_RESULTS)/scan_chains.txt
