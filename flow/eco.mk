ECO_LEVELS := hpr_slice hpr_top
ECO_ROUNDS := 1 2 3

# the last round that eco-LEVEL builds, the rounds before it first: the
# slice's round 1 meets 666.7 ps, and its round 2 reads link targets
# (eco/hpr_slice.targets.tcl) that shorten the inputs which the top's rounds
# on round 1 left short; the top's rounds read the slice's round 2, and its
# round 2 works on what its round 1 left. ECO_ROUND on the command line sets
# both.
ECO_ROUND_hpr_slice ?= $(or $(ECO_ROUND),2)
ECO_ROUND_hpr_top ?= $(or $(ECO_ROUND),2)

# the slice round whose database and views the top's rounds read
ECO_SLICE_ROUND ?= $(ECO_ROUND_hpr_slice)

# sign-off's parasitics of each round's start: the frozen database (round 0)
# or the round before, from a sign-off run of the level's ECO configuration
eco_folder = $(if $(filter 0,$(2)),$(BUILD_DIR)/$(1),$(BUILD_DIR)/$(1)_eco$(2))
eco_previous = $(word $(1),0 1 2)
ECO_PARASITICS_hpr_slice ?= $(BUILD_DIR)/signoff/hpr_slice_eco0/parasitics
ECO_PARASITICS_hpr_top ?= $(BUILD_DIR)/signoff/hpr_top_eco0/parasitics
eco_parasitics = $(if $(filter 1,$(2)),$(ECO_PARASITICS_$(1)),$(BUILD_DIR)/signoff/$(1)_eco$(call eco_previous,$(2))/parasitics)

ECO_SLICE := $(BUILD_DIR)/hpr_slice_eco$(ECO_SLICE_ROUND)
ECO_BLOCKS_hpr_top := $(ECO_SLICE)/hpr_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/hpr_slice_$(corner).lib)
ECO_BLOCK_GDS_hpr_top := $(ECO_SLICE)/final.gds

# the slice's link targets for its rounds from the second on, from the
# top's round ECO_TARGETS_TOP on the views of the slice's round
# ECO_TARGETS_SLICE, and that slice round, each on its sign-off parasitics.
# the file is committed: run make eco-targets where both rounds stand built,
# then commit eco/hpr_slice.targets.tcl with the rounds named in the message.
# the committed targets came from the top's round 2 on the slice's round 1,
# which make eco-hpr_top ECO_ROUND_hpr_slice=1 builds again into the top's
# round folders.
# each session reads slack as a first round reads its start, with none of a
# later round's settings (ECO_FROZEN is the start)
ECO_TARGETS_SLICE ?= 1
ECO_TARGETS_TOP ?= 2
ECO_TARGETS_DIR = $(BUILD_DIR)/eco_targets
eco-targets:
	mkdir -p $(ECO_TARGETS_DIR)/logs
	LEVEL=hpr_top CORNERS=slow ECO_START=$(BUILD_DIR)/hpr_top_eco$(ECO_TARGETS_TOP) ECO_FROZEN=$(BUILD_DIR)/hpr_top_eco$(ECO_TARGETS_TOP) \
	ECO_PARASITICS=$(BUILD_DIR)/signoff/hpr_top_eco$(ECO_TARGETS_TOP)/parasitics ECO_OUT=$(ECO_TARGETS_DIR) \
	ECO_BLOCK_VIEWS=$(BUILD_DIR)/hpr_slice_eco$(ECO_TARGETS_SLICE) ECO_TARGETS_OUT=$(ECO_TARGETS_DIR)/top.tsv \
		$(LAYOUT) -log $(ECO_TARGETS_DIR)/logs/top.log flow/eco_targets.tcl
	LEVEL=hpr_slice CORNERS=slow ECO_START=$(BUILD_DIR)/hpr_slice_eco$(ECO_TARGETS_SLICE) ECO_FROZEN=$(BUILD_DIR)/hpr_slice_eco$(ECO_TARGETS_SLICE) \
	ECO_PARASITICS=$(BUILD_DIR)/signoff/hpr_slice_eco$(ECO_TARGETS_SLICE)/parasitics ECO_OUT=$(ECO_TARGETS_DIR) \
	ECO_BLOCK_VIEWS=$(BUILD_DIR)/hpr_slice_eco$(ECO_TARGETS_SLICE) ECO_TARGETS_OUT=$(ECO_TARGETS_DIR)/slice.tsv \
		$(LAYOUT) -log $(ECO_TARGETS_DIR)/logs/slice.log flow/eco_targets.tcl
	python3 scripts/eco_targets.py --top $(ECO_TARGETS_DIR)/top.tsv --slice $(ECO_TARGETS_DIR)/slice.tsv --margin 5 \
		--source "the top's round $(ECO_TARGETS_TOP) on the slice's round $(ECO_TARGETS_SLICE)" \
		--source "the slice's round $(ECO_TARGETS_SLICE), each on its sign-off parasitics at SS" \
		--out eco/hpr_slice.targets.tcl

.PHONY: eco-targets

.PRECIOUS: $(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUNDS),$(BUILD_DIR)/$(level)_eco$(round)/final.odb $(BUILD_DIR)/$(level)_eco$(round)/final.gds))

# the top's sign-off runs read the frozen slice in round 0 and the slice's
# ECO round after it
eco_signoff_vars = $(if $(filter hpr_top,$(1)),-D slice=$(if $(filter 0,$(2)),$(BUILD_DIR)/hpr_slice,$(ECO_SLICE)))

# a round's start as sign-off reads it: its slack at 666.7 ps and its parasitics.
# the start misses setup, which is why the round runs, so the run's verdict is
# kept in its log and only missing parasitics stop make. after round 0 the
# top's run reads the slice's round views
define eco_signoff_rule
$(BUILD_DIR)/signoff/$(1)_eco$(2)/parasitics/SS.spef: $(call eco_folder,$(1),$(2))/final.def $(call eco_folder,$(1),$(2))/final.gds signoff/$(1)_eco.toml eco/$(1).func.sdc \
		$(if $(filter 0,$(2)),,$(ECO_BLOCKS_$(1)))
	$$(SIGNOFF) signoff/$(1)_eco.toml -D database=$(call eco_folder,$(1),$(2)) $(call eco_signoff_vars,$(1),$(2)) --only slack --out $(BUILD_DIR)/signoff/$(1)_eco$(2) \
		> $(BUILD_DIR)/signoff/$(1)_eco$(2).log 2>&1; \
	for corner in SS TT FF; do test -s $(BUILD_DIR)/signoff/$(1)_eco$(2)/parasitics/$$$$corner.spef || { tail -20 $(BUILD_DIR)/signoff/$(1)_eco$(2).log; exit 1; }; done
endef

# a round on the routed database before it
define eco_round_rule
$(foreach file,final.odb final.def final.v,$(BUILD_DIR)/$(1)_eco$(2)/$(file)) &: $(call eco_folder,$(1),$(call eco_previous,$(2)))/final.odb \
		$(call eco_parasitics,$(1),$(2))/SS.spef $(BUILD_DIR)/$(1)/final.def $(ECO_BLOCKS_$(1)) \
		flow/eco.tcl flow/eco_common.tcl flow/output_delays.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl eco/$(1).func.sdc constraints/$(1).func.sdc \
		$(if $(filter 1,$(2)),,$(wildcard eco/$(1).targets.tcl)) \
		$(wildcard $(FLOW_HOOKS)/*.tcl)
	mkdir -p $(BUILD_DIR)/$(1)_eco$(2)/logs
	LEVEL=$(1) ECO_START=$(call eco_folder,$(1),$(call eco_previous,$(2))) ECO_FROZEN=$(BUILD_DIR)/$(1) \
	ECO_PARASITICS=$(call eco_parasitics,$(1),$(2)) ECO_OUT=$(BUILD_DIR)/$(1)_eco$(2) ECO_BLOCK_VIEWS=$(ECO_SLICE) \
	$(LAYOUT) -log $(BUILD_DIR)/$(1)_eco$(2)/logs/eco.log flow/eco.tcl

$(BUILD_DIR)/$(1)_eco$(2)/final.gds: $(BUILD_DIR)/$(1)_eco$(2)/final.def flow/gds.py $(ECO_BLOCK_GDS_$(1))
	$(PINNED) python3 flow/gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(filter %.lef,$(ECO_BLOCKS_$(1))) \
		--gds $(CELL_GDS) $(ECO_BLOCK_GDS_$(1)) --allow-empty 'fake.*' \
		--out $$@ > $(BUILD_DIR)/$(1)_eco$(2)/logs/gds.log 2>&1 || (cat $(BUILD_DIR)/$(1)_eco$(2)/logs/gds.log; exit 1)

# views, one session a corner, on sign-off's parasitics of the round
$(BUILD_DIR)/$(1)_eco$(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(1)_eco$(2)/$(1)_$(corner).lib) &: \
		$(BUILD_DIR)/$(1)_eco$(2)/final.odb $(BUILD_DIR)/signoff/$(1)_eco$(2)/parasitics/SS.spef \
		flow/eco_views.tcl flow/eco_common.tcl flow/$(1)/eco.tcl eco/$(1).func.sdc $(ECO_BLOCKS_$(1))
	for corner in $(VIEW_CORNERS); do \
		LEVEL=$(1) CORNERS=$$$$corner ECO_OUT=$(BUILD_DIR)/$(1)_eco$(2) ECO_BLOCK_VIEWS=$(ECO_SLICE) \
		ECO_VIEW_PARASITICS=$(BUILD_DIR)/signoff/$(1)_eco$(2)/parasitics \
		$(LAYOUT) -log $(BUILD_DIR)/$(1)_eco$(2)/logs/views_$$$$corner.log flow/eco_views.tcl || exit 1; \
	done

# the round's netlist against the frozen netlist, register by register
$(BUILD_DIR)/$(1)_eco$(2)/eco_equivalence.log: $(BUILD_DIR)/$(1)_eco$(2)/final.v $(BUILD_DIR)/$(1)/final_equivalence.log tools/eco_equivalence.py
	$(ECO_EQUIVALENCE_JOB) $(1) $(1)_eco$(2) --build $(BUILD_DIR) --threads $(THREADS)
	cd $$(realpath $(BUILD_DIR)) && $(EQUIVALENCE) --config $(call eco_equivalence_job,$(1)_eco$(2)) > $(1)_eco$(2)/logs/eco_equivalence.log 2>&1
	cp $(BUILD_DIR)/$(1)_eco$(2)/logs/eco_equivalence.log $$@
endef

$(foreach level,$(ECO_LEVELS),$(foreach round,0 $(ECO_ROUNDS),$(eval $(call eco_signoff_rule,$(level),$(round)))))
$(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_rule,$(level),$(round)))))

eco_products = $(foreach file,final.odb final.gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) eco_equivalence.log,$(BUILD_DIR)/$(1)_eco$(ECO_ROUND_$(1))/$(file))

eco-hpr_slice: $(call eco_products,hpr_slice) ;
eco-hpr_top: $(call eco_products,hpr_top) ;
eco: eco-hpr_slice eco-hpr_top ;

# the sign-off run of a round
eco-signoff-%:
	$(SIGNOFF) signoff/$*_eco.toml -D database=$(BUILD_DIR)/$*_eco$(ECO_ROUND_$*) $(call eco_signoff_vars,$*,$(ECO_ROUND_$*)) --out $(BUILD_DIR)/signoff/$*_eco

.PHONY: eco eco-hpr_slice eco-hpr_top
