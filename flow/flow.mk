BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR PLATFORM_DIR THREADS

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

MACROS_hpr_slice := fakeram_256x128 fakeregfile_128x64
MACROS_hpr_top := fakeram_256x128
BLACKBOXES_hpr_top := hpr_slice
CLOCKS_hpr_slice := core_clk
CLOCKS_hpr_top := core_clk fabric_clk
RESETS_hpr_slice := core_rst_n
RESETS_hpr_top := core_rst_n fabric_rst_n

VIEW_CORNERS := slow typical fast

.SECONDEXPANSION:
.PRECIOUS: $(foreach stage,synth.v 6_placed.png 1_floorplan.odb 2_scan.odb 3_global_place.odb 4_repair_design.odb 5_repair_timing.odb 6_placed.odb 7_clock.odb 8_route.odb 8_repair.odb final.odb final.gds final.png,$(BUILD_DIR)/%/$(stage))

# synthesis
$(BUILD_DIR)/%/synth.v: designs/%.json constraints/%.func.sdc tools/synth.tcl $$(call design_files,$$*)
	mkdir -p $(@D)/logs
	SYNTH_SOURCES="$(call design_files,$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_MACROS="$(MACROS_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_CLOCKS="$(CLOCKS_$*)" SYNTH_RESETS="$(RESETS_$*)" \
	$(SYNTHESIZE) $* $(@D) > $(@D)/logs/synth.log 2>&1

$(BUILD_DIR)/%/equivalence.log: $(BUILD_DIR)/%/synth.v
	cd $(realpath $(BUILD_DIR)) && $(EQUIVALENCE) --config $(call synth_equivalence_job,$*) > $*/logs/equivalence.log 2>&1
	cp $(@D)/logs/equivalence.log $@

# the final netlist against the RTL, with the scan enable held low
$(BUILD_DIR)/%/final_equivalence.log: $(BUILD_DIR)/%/final.v $(BUILD_DIR)/%/synth.v tools/final_equivalence.py
	$(FINAL_EQUIVALENCE_JOB) $* --build $(BUILD_DIR) --threads $(THREADS) --sources "$(call design_files,$*)" --blackboxes "$(BLACKBOXES_$*)" \
		> $(@D)/logs/final_reference.log 2>&1 || (cat $(@D)/logs/final_reference.log; exit 1)
	cd $(realpath $(BUILD_DIR)) && $(EQUIVALENCE) --config $(call final_equivalence_job,$*) > $*/logs/final_equivalence.log 2>&1
	cp $(@D)/logs/final_equivalence.log $@

# layout stages, each from the database of the one before
LAYOUT_FILES = flow/common.tcl flow/$$*/setup.tcl constraints/$$*.func.sdc $(LAYOUT_HOOKS) $$(wildcard flow/$$*/slice_views/*)

$(BUILD_DIR)/%/1_floorplan.odb: $(BUILD_DIR)/%/synth.v flow/1_floorplan.tcl flow/%/floorplan.tcl $$(wildcard flow/$$*/grid.tcl) $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/1_floorplan.log flow/1_floorplan.tcl

$(BUILD_DIR)/%/2_scan.odb: $(BUILD_DIR)/%/1_floorplan.odb flow/2_scan.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/2_scan.log flow/2_scan.tcl

$(BUILD_DIR)/%/3_global_place.odb: $(BUILD_DIR)/%/2_scan.odb flow/3_global_place.tcl flow/stitch.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/3_global_place.log flow/3_global_place.tcl

$(BUILD_DIR)/%/4_repair_design.odb: $(BUILD_DIR)/%/3_global_place.odb flow/4_repair_design.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/4_repair_design.log flow/4_repair_design.tcl

$(BUILD_DIR)/%/5_repair_timing.odb: $(BUILD_DIR)/%/4_repair_design.odb flow/5_repair_timing.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/5_repair_timing.log flow/5_repair_timing.tcl

$(BUILD_DIR)/%/6_placed.odb: $(BUILD_DIR)/%/5_repair_timing.odb flow/6_placed.tcl flow/report.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/6_placed.log flow/6_placed.tcl

$(BUILD_DIR)/%/7_clock.odb: $(BUILD_DIR)/%/6_placed.odb flow/7_clock.tcl flow/%/clock.tcl flow/figures.tcl $$(wildcard flow/$$*/trunk.tcl flow/$$*/balance.tcl) $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/7_clock.log flow/7_clock.tcl

$(BUILD_DIR)/%/8_route.odb: $(BUILD_DIR)/%/7_clock.odb flow/8_route.tcl flow/%/route.tcl flow/%/clock.tcl flow/figures.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/8_route.log flow/8_route.tcl

$(BUILD_DIR)/%/8_repair.odb: $(BUILD_DIR)/%/8_route.odb flow/8_repair.tcl flow/%/route.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/8_repair.log flow/8_repair.tcl

# final database, netlist and parasitics
FINAL_SPEFS := $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef)

$(foreach file,final.odb final.def final.v $(FINAL_SPEFS),$(BUILD_DIR)/%/$(file)): $(BUILD_DIR)/%/8_repair.odb flow/9_final.tcl flow/end_caps.tcl flow/%/route.tcl flow/figures.tcl flow/links.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/9_final.log flow/9_final.tcl

# the routed level in one GDS, each cell as drawn and each block as its own GDS;
# the memories have no drawing
layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(foreach block,$(BLACKBOXES_$(1)),$(BUILD_DIR)/$(block)/$(block).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.def flow/gds.py $$(foreach block,$$(BLACKBOXES_$$*),$(BUILD_DIR)/$$(block)/final.gds)
	$(PINNED) python3 flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(call layout_lefs,$*) \
		--gds $(CELL_GDS) $(foreach block,$(BLACKBOXES_$*),$(BUILD_DIR)/$(block)/final.gds) --allow-empty 'fake.*' \
		--out $@ > $(@D)/logs/gds.log 2>&1 || (cat $(@D)/logs/gds.log; exit 1)

# faults that fail a routed level
$(BUILD_DIR)/%/reports/layout_check.txt: $(BUILD_DIR)/%/final.odb flow/check_layout.py signoff/pending flow/%/route.tcl
	python3 flow/check_layout.py $* --build $(@D)/.. --pending signoff/pending --route-settings flow/$*/route.tcl > $@.new; \
		status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(BUILD_DIR)/%/6_placed.png: $(BUILD_DIR)/%/6_placed.odb flow/picture.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(PINNED) openroad -threads $(THREADS) -no_splash -exit -log $(@D)/logs/picture.log flow/picture.tcl

$(BUILD_DIR)/%/final.png: $(BUILD_DIR)/%/final.def flow/picture.tcl
	LEVEL=$* STAGE=final QT_QPA_PLATFORM=offscreen $(PINNED) openroad -threads $(THREADS) -no_splash -exit -log $(@D)/logs/picture_final.log flow/picture.tcl

# each routed level as a block, one session a corner; the top floorplan takes the slice's
level_views = $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_clock.txt $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)/$(1)_$(corner).lib)

define views_rule
$(call level_views,$(1)) &: $(BUILD_DIR)/$(1)/final.odb flow/views.tcl flow/common.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc
	for corner in $(VIEW_CORNERS); do \
		LEVEL=$(1) CORNERS=$$$$corner BUILT_VIEWS=1 $(LAYOUT) -log $(BUILD_DIR)/$(1)/logs/views_$$$$corner.log flow/views.tcl || exit 1; \
	done
endef
$(foreach level,hpr_slice hpr_top,$(eval $(call views_rule,$(level))))

SLICE_VIEWS := $(call level_views,hpr_slice)

$(BUILD_DIR)/hpr_top/1_floorplan.odb: $(SLICE_VIEWS)

synth-%: $(BUILD_DIR)/%/synth.v ;
equivalence-%: $(BUILD_DIR)/%/equivalence.log ;
floorplan-%: $(BUILD_DIR)/%/1_floorplan.odb ;
place-%: $(BUILD_DIR)/%/6_placed.odb $(BUILD_DIR)/%/6_placed.png ;
clock-%: $(BUILD_DIR)/%/7_clock.odb ;
route-%: $(BUILD_DIR)/%/8_route.odb ;
final-%: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/final.gds $(BUILD_DIR)/%/final.png ;
views-%: $$(call level_views,$$*) ;
layout-check-%: $(BUILD_DIR)/%/reports/layout_check.txt ;
final-equivalence-%: $(BUILD_DIR)/%/final_equivalence.log ;
routed-%: $(BUILD_DIR)/%/reports/layout_check.txt $(BUILD_DIR)/%/final_equivalence.log $(BUILD_DIR)/%/final.gds $(BUILD_DIR)/%/final.png ;
