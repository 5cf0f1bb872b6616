HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CHECKS ?= $(HANDOFF_DIR)/checks
HANDOFF_TOLERANCE ?= 5
HANDOFF_LEVELS := hpr_slice hpr_top

# products of a level, each as source=name in the hand-off folder
# the constraints keep their place in the checkout, so that the ECO's SDC
# finds the frozen one that it sources
handoff_views = $(1)/$(2).lef=$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib=$(2)_$(corner).lib)
handoff_layout = $(1)/final.gds=$(2).gds $(1)/final.v=$(2).v $(foreach corner,$(VIEW_CORNERS),$(1)/final_$(corner).spef=$(2)_$(corner).spef)
handoff_sdc = constraints/$(1).func.sdc=constraints/$(1).func.sdc constraints/$(1).shift.sdc=constraints/$(1).shift.sdc

HANDOFF_FROZEN_hpr_slice = $(call handoff_layout,$(BUILD_DIR)/hpr_slice,hpr_slice) $(call handoff_views,$(BUILD_DIR)/hpr_slice,hpr_slice) \
	$(BUILD_DIR)/hpr_slice/hpr_slice_clock.txt=hpr_slice_clock.txt $(call handoff_sdc,hpr_slice)
HANDOFF_FROZEN_hpr_top = $(call handoff_layout,$(BUILD_DIR)/hpr_top,hpr_top) $(call handoff_views,$(BUILD_DIR)/hpr_top,hpr_top) \
	$(BUILD_DIR)/hpr_top/hpr_top_clock.txt=hpr_top_clock.txt $(call handoff_sdc,hpr_top)

# the slice's round is the one whose views the top's round read
HANDOFF_ECO_FOLDER_hpr_slice = $(BUILD_DIR)/hpr_slice_eco$(ECO_SLICE_ROUND)
HANDOFF_ECO_FOLDER_hpr_top = $(BUILD_DIR)/hpr_top_eco$(ECO_ROUND_hpr_top)
HANDOFF_ECO_hpr_slice = $(call handoff_layout,$(HANDOFF_ECO_FOLDER_hpr_slice),hpr_slice) $(call handoff_views,$(HANDOFF_ECO_FOLDER_hpr_slice),hpr_slice) \
	eco/hpr_slice.func.sdc=eco/hpr_slice.func.sdc $(call handoff_sdc,hpr_slice)
HANDOFF_ECO_hpr_top = $(call handoff_layout,$(HANDOFF_ECO_FOLDER_hpr_top),hpr_top) $(call handoff_views,$(HANDOFF_ECO_FOLDER_hpr_top),hpr_top) \
	eco/hpr_top.func.sdc=eco/hpr_top.func.sdc $(call handoff_sdc,hpr_top)

# gather
# The hand-off copies the products as sign-off judged them and builds none, so
# that no layout is remade behind a finished sign-off run. A missing product
# fails the level, which names the targets that make it.
# $(call handoff_gather,FOLDER,PRODUCTS,SOURCE,TARGETS)
define handoff_gather
	@rm -rf $(1)
	@missing=0; \
	for product in $(2); do \
		test -s $${product%%=*} || { echo "handoff: $${product%%=*} is missing"; missing=$$((missing + 1)); }; \
	done; \
	if test $$missing -ne 0; then echo "HANDOFF FAIL: $(1): $$missing products missing, made by make $(4)"; exit 1; fi
	@mkdir -p $(1); \
	for product in $(2); do \
		mkdir -p $$(dirname $(1)/$${product#*=}) && cp $${product%%=*} $(1)/$${product#*=} || exit 1; \
	done
	@{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with changes not committed')"; \
		echo "products $(3)"; \
		(cd $(1) && sha256sum $(foreach product,$(2),$(lastword $(subst =, ,$(product))))); } > $(1)/MANIFEST.new && mv $(1)/MANIFEST.new $(1)/MANIFEST
	@echo "HANDOFF PASS: $(1), $(words $(2)) files"
endef

handoff-frozen-%:
	$(call handoff_gather,$(HANDOFF_DIR)/frozen/$*,$(HANDOFF_FROZEN_$*),$(BUILD_DIR)/$*,routed-$* views-$*)

handoff-eco-%:
	$(call handoff_gather,$(HANDOFF_DIR)/eco/$*,$(HANDOFF_ECO_$*),$(HANDOFF_ECO_FOLDER_$*),eco-$*)

# every level is gathered, and the target fails at the end if one failed
handoff-frozen handoff-eco:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
		$(MAKE) --no-print-directory $@-$$level || status=1; \
	done; \
	exit $$status

# views against flat timing
# Flat timing reads the flow's own netlists and parasitics, and the constraints
# as given, as the top's final stage did when it read the links on the slice's
# views, so that the two differ only by the views. Its own verdict on slack belongs to own-checks; here only
# its link report is read, and a run that writes none fails the comparison.
HANDOFF_VIEWS_LINKS = $(BUILD_DIR)/hpr_top/reports/9_final_links.txt

handoff-links:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	@for run in func_SS func_FF; do \
		rm -f $(HANDOFF_CHECKS)/flat/$$run/links.txt; \
		FLAT_PORTS=as_given $(MAKE) --no-print-directory -f scripts/checks.mk own-flat-timing-$$run BUILD_DIR=$(BUILD_DIR) CHECK_FROM=routed \
			CHECK_OUT=$(HANDOFF_CHECKS) > $(HANDOFF_CHECKS)/flat_$$run.txt 2>&1; \
		grep -a -E "^(flat $${run%_*} |FLAT)" $(HANDOFF_CHECKS)/flat_$$run.txt; \
	done
	@status=0; \
	for pair in setup:func_SS hold:func_FF; do \
		python3 scripts/compare_links.py $${pair%%:*} --views $(HANDOFF_VIEWS_LINKS) \
			--flat $(HANDOFF_CHECKS)/flat/$${pair#*:}/links.txt --tolerance $(HANDOFF_TOLERANCE) \
			> $(HANDOFF_DIR)/links_$${pair%%:*}.txt || status=1; \
		cat $(HANDOFF_DIR)/links_$${pair%%:*}.txt; \
	done; \
	exit $$status

# the ECO round's views against flat timing, as above at 666.7 ps: the top's
# round read on the slice round's views against both rounds' netlists and
# the flow's parasitics of each round, on the ECO's constraints. both sides
# read the ports as sign-off does, from the top's own registers
HANDOFF_ECO_TOP = $(BUILD_DIR)/hpr_top_eco$(ECO_ROUND_hpr_top)
HANDOFF_ECO_LINKS = $(HANDOFF_ECO_TOP)/reports/eco_links.txt
flat_corner_spef = $(1)/final_$(if $(filter SS,$(2)),slow,fast).spef

$(HANDOFF_ECO_LINKS): $(HANDOFF_ECO_TOP)/final.odb $(ECO_BLOCKS_hpr_top) flow/eco_links.tcl flow/links.tcl flow/eco_common.tcl flow/output_delays.tcl \
		flow/hpr_top/eco.tcl eco/hpr_top.func.sdc constraints/hpr_top.func.sdc
	LEVEL=hpr_top ECO_OUT=$(HANDOFF_ECO_TOP) ECO_BLOCK_VIEWS=$(ECO_SLICE) \
		$(LAYOUT) -log $(HANDOFF_ECO_TOP)/logs/eco_links.log flow/eco_links.tcl

handoff-links-eco: $(HANDOFF_ECO_LINKS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECKS)/eco
	@for run in func_SS func_FF; do \
		rm -f $(HANDOFF_CHECKS)/eco/flat/$$run/links.txt; \
		FLAT_SDC=eco/hpr_top.func.sdc $(MAKE) --no-print-directory -f scripts/checks.mk own-flat-timing-$$run \
			BUILD_DIR=$(BUILD_DIR) CHECK_FROM=routed CHECK_OUT=$(HANDOFF_CHECKS)/eco \
			CHECK_NETLIST_hpr_top=$(HANDOFF_ECO_TOP)/final.v CHECK_NETLIST_hpr_slice=$(ECO_SLICE)/final.v \
			CHECK_SPEF_hpr_top_$${run#*_}=$(call flat_corner_spef,$(HANDOFF_ECO_TOP),$${run#*_}) \
			CHECK_SPEF_hpr_slice_$${run#*_}=$(call flat_corner_spef,$(ECO_SLICE),$${run#*_}) \
			> $(HANDOFF_CHECKS)/eco/flat_$$run.txt 2>&1; \
		grep -a -E "^(flat $${run%_*} |FLAT)" $(HANDOFF_CHECKS)/eco/flat_$$run.txt; \
	done
	@status=0; \
	for pair in setup:func_SS hold:func_FF; do \
		python3 scripts/compare_links.py $${pair%%:*} --views $(HANDOFF_ECO_LINKS) \
			--flat $(HANDOFF_CHECKS)/eco/flat/$${pair#*:}/links.txt --tolerance $(HANDOFF_TOLERANCE) \
			> $(HANDOFF_DIR)/links_eco_$${pair%%:*}.txt || status=1; \
		cat $(HANDOFF_DIR)/links_eco_$${pair%%:*}.txt; \
	done; \
	exit $$status

# each step runs, and the target fails at the end if one failed
handoff:
	@status=0; \
	for step in handoff-frozen handoff-eco handoff-links handoff-links-eco; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

.PHONY: handoff handoff-frozen handoff-eco handoff-links handoff-links-eco
