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
.PRECIOUS: $(foreach stage,synth.v 6_placed.png 1_floorplan.odb 2_scan.odb 3_global_place.odb 4_repair_design.odb 5_repair_timing.odb 6_placed.odb 7_clock.odb,$(BUILD_DIR)/%/$(stage))

# synthesis
$(BUILD_DIR)/%/synth.v: designs/%.json constraints/%.func.sdc tools/synth.tcl $$(call design_files,$$*)
	mkdir -p $(@D)/logs
	SYNTH_SOURCES="$(call design_files,$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_MACROS="$(MACROS_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_CLOCKS="$(CLOCKS_$*)" SYNTH_RESETS="$(RESETS_$*)" \
	$(SYNTHESIZE) $* $(@D) > $(@D)/logs/synth.log 2>&1

$(BUILD_DIR)/%/equivalence.log: $(BUILD_DIR)/%/synth.v
	cd $(realpath $(BUILD_DIR)) && $(EQUIVALENCE) --config $*/eqcheck.yaml > $*/logs/equivalence.log 2>&1
	cp $(@D)/logs/equivalence.log $@

# layout stages, each from the database of the one before
LAYOUT_FILES = flow/common.tcl flow/$$*/setup.tcl constraints/$$*.func.sdc

$(BUILD_DIR)/%/1_floorplan.odb: $(BUILD_DIR)/%/synth.v flow/1_floorplan.tcl flow/%/floorplan.tcl $(LAYOUT_FILES)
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

$(BUILD_DIR)/%/7_clock.odb: $(BUILD_DIR)/%/6_placed.odb flow/7_clock.tcl flow/%/clock.tcl $(LAYOUT_FILES)
	LEVEL=$* $(LAYOUT) -log $(@D)/logs/7_clock.log flow/7_clock.tcl

$(BUILD_DIR)/%/6_placed.png: $(BUILD_DIR)/%/6_placed.odb flow/picture.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(PINNED) openroad -threads $(THREADS) -no_splash -exit -log $(@D)/logs/picture.log flow/picture.tcl

# the placed slice as a block of the top, one session a corner
SLICE_VIEWS := $(BUILD_DIR)/hpr_slice/hpr_slice.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/hpr_slice/hpr_slice_$(corner).lib)

$(SLICE_VIEWS) &: $(BUILD_DIR)/hpr_slice/6_placed.odb flow/views.tcl flow/common.tcl flow/hpr_slice/setup.tcl constraints/hpr_slice.func.sdc
	for corner in $(VIEW_CORNERS); do \
		LEVEL=hpr_slice CORNERS=$$corner $(LAYOUT) -log $(BUILD_DIR)/hpr_slice/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done

$(BUILD_DIR)/hpr_top/1_floorplan.odb: $(SLICE_VIEWS)

synth-%: $(BUILD_DIR)/%/synth.v ;
equivalence-%: $(BUILD_DIR)/%/equivalence.log ;
floorplan-%: $(BUILD_DIR)/%/1_floorplan.odb ;
place-%: $(BUILD_DIR)/%/6_placed.odb $(BUILD_DIR)/%/6_placed.png ;
views-hpr_slice: $(SLICE_VIEWS) ;
clock-%: $(BUILD_DIR)/%/7_clock.odb ;
