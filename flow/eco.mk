# Functional ECO of the routed top

ifndef TOP_ROUTE_ORFS
include flow/top_route.mk
endif

ECO_BUILD := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RESULTS := $(TOP_BUILD)/results/asap7/atomic_cache/eco
ECO_LOGS := $(TOP_BUILD)/logs/asap7/atomic_cache/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ORFS = $(TOP_ROUTE_ORFS) FLOW_VARIANT=eco

# The patched RTL, in the same order as the frozen design's
ECO_RTL = $(addprefix $(ECO_BUILD)/,$(TOP_RTL))
ECO_DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: eco-rtl eco-synth eco eco-picture

# Copy the frozen RTL and apply the patches
$(ECO_STAMPS)/rtl.sum: FORCE
	$(call content_stamp,$(ECO_DESIGN_FILES) $(ECO_PATCHES),)

$(ECO_BUILD)/rtl.done: $(ECO_STAMPS)/rtl.sum
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch in $(ECO_PATCHES); do echo "Applying $$patch"; patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); d['files'] = ['$(ECO_BUILD)/' + f for f in d['files']]; \
	  json.dump(d, open('$(ECO_BUILD)/design.json', 'w'), indent=1)"
	touch $@

eco-rtl: $(ECO_BUILD)/rtl.done

# Synthesis of the patched RTL, which sign-off compares the changed layout with
$(ECO_STAMPS)/synth.sum: $(ECO_BUILD)/rtl.done $(BANK_VIEW_FILES) FORCE
	$(call content_stamp,$(ECO_RTL) $(TOP_SDC) $(BANK_LIB_SLOW) $(BANK_LEF) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_LIBS) $(TOP_KEEP_MODULES))

$(ECO_BUILD)/synth/synth.v: private export SYNTH_KEEP_MODULES := $(TOP_KEEP_MODULES)
$(ECO_BUILD)/synth/synth.v: $(ECO_STAMPS)/synth.sum
	@echo "Synthesizing the patched atomic_cache"
	$(call run_synthesis,atomic_cache,$(ECO_BUILD)/synth,$(ECO_RTL),$(abspath $(TOP_SDC)),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$(TOP_SYNTH_DONT_USE),$(TOP_THREADS),core_rst_n fabric_rst_n jtag_trst_n)
	cp $@ $(ECO_BUILD)/synth.v

eco-synth: $(ECO_BUILD)/synth/synth.v

# The change on the routed database: new cells placed and routed, the rest kept
$(ECO_STAMPS)/eco.sum: $(TOP_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ROUTE_SETTINGS) flow/atomic_cache/eco.tcl,$(ECO_ORFS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sum
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@echo "ECO of atomic_cache"
	@start=$$(date +%s); $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/atomic_cache/eco.tcl) RUN_LOG_NAME_STEM=6_eco > /dev/null; \
	  grep -E '^\[(INFO|ERROR) FLW-107[0-9]\]' $(ECO_LOGS)/6_eco.log; \
	  grep -q '^\[INFO FLW-1076\]' $(ECO_LOGS)/6_eco.log && test -f $@ || { tail -30 $(ECO_LOGS)/6_eco.log; exit 1; }; \
	  echo "ECO took $$(( $$(date +%s) - start )) s"

# Final database, DEF, netlist, parasitics and GDS of the changed top
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call top_route_steps,ECO final report,FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	$(call top_route_steps,ECO GDS,FLOW_VARIANT=eco do-gds)
	cp $(TOP_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds ;

eco: $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/synth/synth.v

# Picture of the change: the cells around it, the new gate filled and the three nets' wires by layer
ECO_PICTURE_AREA := 0 0 26 20
ECO_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_BUILD)/eco_change.png: $(ECO_RESULTS)/6_final.gds scripts/eco_picture.py
	$(ECO_PICTURE_PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def \
	  $(foreach vt,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --nets eco_tap_request_held _12536_ net38 --cell eco_tap_request_hold --area $(ECO_PICTURE_AREA) --out $@

eco-picture: $(TOP_BUILD)/eco_change.png
