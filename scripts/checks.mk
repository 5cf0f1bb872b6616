include tools/checks.mk

BUILD_DIR ?= build
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_OUT ?= $(CHECK_DIR)
CHECK_MAKE = $(MAKE) --no-print-directory -f scripts/checks.mk
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT ?= 1800
CHECK_LEVELS := hpr_slice hpr_top
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
CLOCK_SLEW_CORNERS := SS TT FF
CHECK_SLICE_LEF = $(BUILD_DIR)/hpr_slice/hpr_slice.lef
CHECK_MODELS = $(wildcard rtl/models/*.v)

# inputs
# The final DEF is the flow's, and the final netlist and parasitics are those
# that the sign-off run writes. CHECK_FROM=routed takes the flow's own final
# netlist and parasitics, before a sign-off run. CHECK_FROM names an earlier
# stage instead (6_placed, 7_clock), whose netlist and placement estimates are
# exported from its DEF, so that the checks can run before the levels are routed.
CHECK_FROM ?= final
ifeq ($(CHECK_FROM),final)
check_def = $(BUILD_DIR)/$(1)/final.def
check_netlist = $(BUILD_DIR)/signoff/$(1)/layout/final.v
check_spef = $(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef
CHECK_EXPORTS :=
else ifeq ($(CHECK_FROM),routed)
check_def = $(BUILD_DIR)/$(1)/final.def
check_netlist = $(BUILD_DIR)/$(1)/final.v
check_spef = $(BUILD_DIR)/$(1)/final_$(if $(filter SS,$(2)),slow,$(if $(filter TT,$(2)),typical,fast)).spef
CHECK_EXPORTS :=
else
check_def = $(BUILD_DIR)/$(1)/$(CHECK_FROM).def
check_netlist = $(CHECK_DIR)/$(1)/$(CHECK_FROM)/final.v
check_spef = $(CHECK_DIR)/$(1)/$(CHECK_FROM)/estimated.spef
CHECK_EXPORTS = $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)/$(CHECK_FROM)/final.v)

$(CHECK_DIR)/%/$(CHECK_FROM)/final.v $(CHECK_DIR)/%/$(CHECK_FROM)/estimated.spef &: $(BUILD_DIR)/%/$(CHECK_FROM).def scripts/export_layout.tcl
	mkdir -p $(@D)
	LEVEL=$* EXPORT_DEF=$< EXPORT_DIR=$(@D) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(CHECK_PLATFORM) \
		timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) -log $(@D)/export.log scripts/export_layout.tcl > /dev/null
endif

CHECK_DEF_hpr_slice ?= $(call check_def,hpr_slice)
CHECK_DEF_hpr_top ?= $(call check_def,hpr_top)
CHECK_NETLIST_hpr_slice ?= $(call check_netlist,hpr_slice)
CHECK_NETLIST_hpr_top ?= $(call check_netlist,hpr_top)
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(sort $(CHECK_CORNERS) $(CLOCK_SLEW_CORNERS)),$(eval CHECK_SPEF_$(level)_$(corner) ?= $(call check_spef,$(level),$(corner)))))
CHECK_STITCH_LOG_hpr_slice ?= $(BUILD_DIR)/hpr_slice/logs/3_global_place.log
CHECK_STITCH_LOG_hpr_top ?= $(BUILD_DIR)/hpr_top/logs/3_global_place.log
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpr_top.json"))["files"]))')

# every own check, each run on its own, and a count at the end
# make signoff runs the whole-die DRC beside the other steps (CHECK_DRC=0 leaves it out here)
CHECK_DRC ?= 1
CHECKS := own-flat-timing own-flat-timing-router $(foreach level,$(CHECK_LEVELS),own-scan-$(level) own-vt-$(level) own-floorplan-$(level)) \
	own-reset own-clock-slew $(if $(filter 1,$(CHECK_DRC)),$(foreach level,$(CHECK_LEVELS),own-drc-$(level)))

.PHONY: own-checks own-flat-timing own-reset own-clock-slew own-clock-slew-fault own-faults

own-checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
		if $(CHECK_MAKE) $$check; then \
			passed=$$((passed + 1)); echo "own-checks: $$check passed"; \
		else \
			failed=$$((failed + 1)); echo "own-checks: $$check failed"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# flat timing
# the top's netlist with each slice's netlist and parasitics, one session for each mode and corner
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

own-flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		$(CHECK_MAKE) own-flat-timing-$$run || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

own-flat-timing-%: $(CHECK_EXPORTS)
	@mkdir -p $(CHECK_OUT)/flat
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(CHECK_OUT)/flat/$* PLATFORM_DIR=$(CHECK_PLATFORM) \
	FLAT_TOP_NETLIST=$(CHECK_NETLIST_hpr_top) FLAT_SLICE_NETLIST=$(CHECK_NETLIST_hpr_slice) \
	FLAT_TOP_SPEF=$(CHECK_SPEF_hpr_top_$(word 2,$(subst _, ,$*))) FLAT_SLICE_SPEF=$(CHECK_SPEF_hpr_slice_$(word 2,$(subst _, ,$*))) \
		timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) -log $(CHECK_OUT)/flat/$*.log scripts/flat_timing.tcl > /dev/null; \
	status=$$?; \
	grep -a -E "^(flat|FLAT)" $(CHECK_OUT)/flat/$*.log; \
	if test $$status -eq 124; then echo "FLAT FAIL: $* timed out after $(CHECK_TIMEOUT) s"; fi; \
	test $$status -eq 0

# flat timing on the router's extraction
# sign-off's extraction draws each straight M7 run of a crossing link as one
# resistor with all its coupling at the far node, where the router's
# extraction of the same wire splits it every 50 ohm; it reads those links
# 15 to 55 ps slower. this run, on the flow's final netlists and the
# router's parasitics, stood in for sign-off's setup at the top while that
# was open (runs 48 and 59), and stays as a second reading of the links; the
# run above on sign-off's parasitics stays in and is listed while it fails.
.PHONY: own-flat-timing-router
own-flat-timing-router:
	$(CHECK_MAKE) own-flat-timing CHECK_FROM=routed CHECK_OUT=$(CHECK_DIR)/router

# scan shift
# each level's final netlist with the kit's cell models, in shift mode from an
# unknown state, against the chain lengths that the flow printed when it stitched them
CHECK_CELLS = $(CHECK_DIR)/cells/asap7_cells.v
check_scan_netlists_hpr_slice = $(CHECK_NETLIST_hpr_slice)
check_scan_netlists_hpr_top = $(CHECK_NETLIST_hpr_slice) $(CHECK_NETLIST_hpr_top)
check_scan_block_hpr_top = --block-netlist $(CHECK_NETLIST_hpr_slice) --block-flow-log $(CHECK_STITCH_LOG_hpr_slice)

$(CHECK_CELLS): scripts/kit_cells.py
	python3 scripts/kit_cells.py $@

own-scan-%: $(CHECK_CELLS) $(CHECK_EXPORTS)
	@mkdir -p $(CHECK_OUT)/scan/$*
	python3 scripts/check_scan.py expect $* --netlist $(CHECK_NETLIST_$*) --flow-log $(CHECK_STITCH_LOG_$*) \
		$(check_scan_block_$*) --out $(CHECK_OUT)/scan/$*
	timeout $(CHECK_TIMEOUT) $(call check_simulate_gates,$(CHECK_OUT)/scan/cache,$*_scan_tb) \
		$(CHECK_CELLS) $(CHECK_MODELS) $(check_scan_netlists_$*) tests/scan/scan_shift.sv tests/scan/$*_scan_tb.sv \
		-f $(CHECK_OUT)/scan/$*/plusargs.f > $(CHECK_OUT)/scan/$*/shift.log 2>&1; \
	echo "exit $$?" >> $(CHECK_OUT)/scan/$*/shift.log
	python3 scripts/check_scan.py judge --expected $(CHECK_OUT)/scan/$*/expected.txt --log $(CHECK_OUT)/scan/$*/shift.log

# Vt share
own-vt-%: $(CHECK_EXPORTS)
	python3 scripts/check_vt.py $(CHECK_DEF_$*) $(if $(filter hpr_top,$*),--lef $(CHECK_SLICE_LEF))

# floorplan: pin edges, the channel, and the slices' links to the spine
own-floorplan-%:
	python3 scripts/check_floorplan.py $* --def $(CHECK_DEF_$*) --pending signoff/pending \
		--settings flow/$*/setup.tcl --settings flow/$*/floorplan.tcl \
		$(if $(filter hpr_top,$*),--lef $(CHECK_SLICE_LEF))

# four-state reset run of the RTL top
CHECK_RESET_LOG = $(CHECK_OUT)/reset/reset.log

own-reset:
	@mkdir -p $(CHECK_OUT)/reset
	@timeout $(CHECK_TIMEOUT) $(call check_simulate_rtl,$(CHECK_OUT)/reset/cache,hpr_top_reset_tb) \
		$(CHECK_MODELS) $(wildcard tb/cells/*.sv) $(CHECK_RTL) tests/reset/hpr_top_reset_tb.sv > $(CHECK_RESET_LOG) 2>&1; \
	echo "exit $$?" >> $(CHECK_RESET_LOG)
	@echo "reset: read $(words $(CHECK_RTL)) RTL files, log in $(CHECK_RESET_LOG)"
	@grep -E "^(resets|ID|STATUS|RESET|BENCH)" $(CHECK_RESET_LOG) || true
	@if test "$$(grep -E '^BENCH' $(CHECK_RESET_LOG) | tail -1)" = "BENCH PASS" && test "$$(tail -1 $(CHECK_RESET_LOG))" = "exit 0"; then \
		echo "RESET PASS"; \
	else \
		grep -m 8 -E "^ERROR|rror" $(CHECK_RESET_LOG); \
		echo "RESET FAIL: $$(tail -1 $(CHECK_RESET_LOG))"; \
		exit 1; \
	fi

# clock-path slew
# every pin of the flat design's clock trees against the constraints'
# set_max_transition -clock_path, one session for each mode and corner.
# CLOCK_SLEW_LIMIT takes the place of that limit in a planted fault.
CLOCK_SLEW_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(mode)_$(corner)))
CLOCK_SLEW_LIMIT ?=
CLOCK_SLEW_OUT = $(CHECK_OUT)/clock_slew

own-clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@failed=""; \
	for run in $(CLOCK_SLEW_RUNS); do \
		$(CHECK_MAKE) own-clock-slew-$$run > $(CLOCK_SLEW_OUT)/$$run.out 2>&1; \
		status=$$?; \
		cat $(CLOCK_SLEW_OUT)/$$run.out; \
		if test $$status -ne 0; then \
			reason=$$(grep -a -m 1 -E "^clock slew [a-z]+ [A-Z]+ (failed|not run):" $(CLOCK_SLEW_OUT)/$$run.out | \
				sed -E "s/^clock slew ([a-z]+ [A-Z]+) failed: /\1 /; s/^clock slew //"); \
			failed="$$failed$${failed:+; }$${reason:-$$run failed, see $(CLOCK_SLEW_OUT)/$$run.out}"; \
		fi; \
	done; \
	if test -n "$$failed"; then echo "CLOCK SLEW FAIL: $$failed"; exit 1; fi; \
	echo "CLOCK SLEW PASS"

own-clock-slew-%: $(CHECK_EXPORTS)
	@mkdir -p $(CLOCK_SLEW_OUT)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); log=$(CLOCK_SLEW_OUT)/$*.log; \
	rm -f $$log; \
	SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_DIR=$(CLOCK_SLEW_OUT)/$* SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) PLATFORM_DIR=$(CHECK_PLATFORM) \
	SLEW_TOP_NETLIST=$(CHECK_NETLIST_hpr_top) SLEW_SLICE_NETLIST=$(CHECK_NETLIST_hpr_slice) \
	SLEW_TOP_SPEF=$(CHECK_SPEF_hpr_top_$(word 2,$(subst _, ,$*))) SLEW_SLICE_SPEF=$(CHECK_SPEF_hpr_slice_$(word 2,$(subst _, ,$*))) \
		timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) -log $$log scripts/clock_slew.tcl > /dev/null; \
	status=$$?; \
	test -f $$log && grep -a -E "^clock slew" $$log; \
	if test $$status -eq 124; then \
		echo "clock slew $$mode $$corner failed: timed out after $(CHECK_TIMEOUT) s"; \
	elif test $$status -ne 0 && ! grep -a -q -E "^clock slew .* (failed|not run):" $$log 2> /dev/null; then \
		echo "clock slew $$mode $$corner failed: the layout tool stopped with status $$status, see $$log"; \
	elif test $$status -eq 0 && ! grep -a -q -x "clock slew $$mode $$corner: pass" $$log; then \
		echo "clock slew $$mode $$corner failed: the session ended without a verdict, see $$log"; \
		status=1; \
	fi; \
	test $$status -eq 0

# DRC over the whole die
# sign-off's DRC checks a weighted draw of a fifth of each die's 10 um
# windows, and its later draws return to the wired ones, so part of each
# die stays unchecked. This runs the flow's deck on every tile of the final
# GDS and holds the markers to the rules that sign-off's draws counted as
# broken by stock blocks too (scripts/drc_tiles.py). DRC_REGION keeps the
# tiles that touch a box, for the planted fault.
DRC_DECK ?= $(CHECK_PLATFORM)/drc/asap7.lydrc
DRC_JOBS ?= 12
DRC_REGION ?=
# a finished run on another GDS of the level, whose tiles with the same shapes are taken
DRC_REUSE ?=
DRC_MACROS := $(sort $(foreach level,$(CHECK_LEVELS),$(shell sed -n 's/^set macros {\(.*\)}$$/\1/p' flow/$(level)/setup.tcl)))
CHECK_GDS_hpr_slice ?= $(BUILD_DIR)/hpr_slice/final.gds
CHECK_GDS_hpr_top ?= $(BUILD_DIR)/hpr_top/final.gds

own-drc-%:
	@mkdir -p $(CHECK_OUT)/drc
	python3 scripts/drc_tiles.py run $(CHECK_GDS_$*) --deck $(DRC_DECK) --stock scripts/drc_stock_rules.txt \
		$(foreach macro,$(DRC_MACROS),--lef $(CHECK_PLATFORM)/lef/$(macro).lef) --jobs $(DRC_JOBS) \
		--out $(CHECK_OUT)/drc/$* $(if $(DRC_REGION),--region $(DRC_REGION)) $(if $(DRC_REUSE),--reuse $(DRC_REUSE)) --resume \
		> $(CHECK_OUT)/drc/$*.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/drc/$*.log; test $$status -eq 0

# seen failures
# Each plants one fault in a copy of a real input and passes only where the
# check fails on it with the expected words. The floorplan, Vt and scan
# judging scripts fail on small bad inputs in tests/.
FAULTS := own-fault-flat own-fault-scan own-fault-reset own-clock-slew-fault own-fault-drc own-fault-drc-reuse
FAULT_DIR = $(CHECK_OUT)/faults

own-faults:
	@passed=0; failed=0; \
	for fault in $(FAULTS); do \
		if $(CHECK_MAKE) $$fault; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a check that must fail: $(call check_fails,TARGET,VARIABLES,WORDS,LOG,FOLDER)
check_fails = if $(CHECK_MAKE) $(1) CHECK_OUT=$(FAULT_DIR)/$(5) CHECK_EXPORTS= $(2) > $(4) 2>&1; then \
		echo "FAULT MISSED: $(1) passed, see $(4)"; exit 1; \
	elif grep -q -e "$(3)" $(4); then \
		echo "FAULT CAUGHT: $(1) failed with '$(3)'"; \
	else \
		tail -5 $(4); echo "FAULT MISSED: $(1) failed, but without '$(3)'"; exit 1; \
	fi

own-fault-flat: $(CHECK_EXPORTS)
	python3 scripts/plant_fault.py drop-net $(CHECK_SPEF_hpr_slice_SS) $(FAULT_DIR)/flat/hpr_slice.spef
	@$(call check_fails,own-flat-timing-func_SS,CHECK_SPEF_hpr_slice_SS=$(FAULT_DIR)/flat/hpr_slice.spef,FLAT FAIL: drivers without parasitics,$(FAULT_DIR)/flat.log,flat)

own-fault-scan: $(CHECK_EXPORTS)
	python3 scripts/plant_fault.py cut-chain $(CHECK_NETLIST_hpr_slice) $(FAULT_DIR)/scan/hpr_slice.v
	@$(call check_fails,own-scan-hpr_slice,CHECK_NETLIST_hpr_slice=$(FAULT_DIR)/scan/hpr_slice.v,FAIL chain ,$(FAULT_DIR)/scan.log,scan)

own-fault-reset:
	python3 scripts/plant_fault.py drop-line rtl/top/hpr_allocator.sv $(FAULT_DIR)/reset/hpr_allocator.sv --line "table_ready <= 1'b0;"
	@$(call check_fails,own-reset,CHECK_RTL="$(subst rtl/top/hpr_allocator.sv,$(FAULT_DIR)/reset/hpr_allocator.sv,$(CHECK_RTL))",a valid or ready is unknown,$(FAULT_DIR)/reset.log,reset)

# the trees' worst pin is near 150 ps at SS, so a limit of 40 ps leaves
# hundreds of pins over it in every mode and corner
own-clock-slew-fault: $(CHECK_EXPORTS)
	@mkdir -p $(FAULT_DIR)
	@$(call check_fails,own-clock-slew,CLOCK_SLEW_LIMIT=40,CLOCK SLEW FAIL: .*pins over the limit of 40.0 ps,$(FAULT_DIR)/clock_slew.log,clock_slew)

# a 20 nm square on M7, which the slice leaves empty, in a copy of its GDS;
# only the tile that holds it is checked
own-fault-drc:
	python3 scripts/plant_fault.py drc-shape $(CHECK_GDS_hpr_slice) $(FAULT_DIR)/drc/hpr_slice.gds --at 100 30 --layer 70/0 --size 0.02
	@$(call check_fails,own-drc-hpr_slice,CHECK_GDS_hpr_slice=$(FAULT_DIR)/drc/hpr_slice.gds DRC_REGION="99 29 101 31",failed: [0-9]* markers of M7.W.1,$(FAULT_DIR)/drc.log,drc)

# the same square with the tiles of the slice's whole-die run taken where
# their shapes are the same: the tile that holds it runs again. needs that
# run (make own-drc-hpr_slice) in CHECK_OUT
own-fault-drc-reuse:
	python3 scripts/plant_fault.py drc-shape $(CHECK_GDS_hpr_slice) $(FAULT_DIR)/drc_reuse/hpr_slice.gds --at 100 30 --layer 70/0 --size 0.02
	@$(call check_fails,own-drc-hpr_slice,CHECK_GDS_hpr_slice=$(FAULT_DIR)/drc_reuse/hpr_slice.gds DRC_REGION="99 29 121 31" DRC_REUSE=$(CHECK_OUT)/drc/hpr_slice,failed: [0-9]* markers of M7.W.1,$(FAULT_DIR)/drc_reuse.log,drc_reuse)
