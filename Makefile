# the includes define targets of their own, so the default is named here
.DEFAULT_GOAL := all

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/handoff.mk
-include tb/sim.mk
-include murphi/model.mk

BUILD_DIR ?= build
THREADS ?= 8
LEVELS := hpr_slice hpr_top
SIGNOFF := signoff run -j $(THREADS)

# Pattern targets stay off .PHONY, since make skips the pattern rules of a phony target.
.PHONY: all ci signoff model sim check unit floorplan-check own-checks ci-mutants

all: check

# keep every built file, since the stages chain through pattern rules
.SECONDARY:

# ci
# Each step runs on its own and the run goes on past a failed step, so that
# one landing reports every miss. The last line counts the steps.
# The layout step runs each level's flow through detailed routing and the GDS,
# and holds the routed level to the pending list. Equivalence takes the final
# netlist; the early run and the floorplan check read the placed DEF.
CI_LAYOUT_hpr_slice := final.gds reports/layout_check.txt
CI_NETLIST_hpr_slice := final_equivalence.log
CI_LAYOUT_hpr_top := final.gds reports/layout_check.txt
CI_NETLIST_hpr_top := final_equivalence.log
CI_STEPS := ci-design-hpr_slice ci-design-hpr_top ci-mutants unit formal formal-fault sim-checks sim-checks-fault sim-lanes sim-lanes-fault \
	ci-layout-hpr_slice early-hpr_slice floorplan-check-hpr_slice ci-equivalence-hpr_slice \
	ci-layout-hpr_top early-hpr_top floorplan-check-hpr_top ci-equivalence-hpr_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=failed; \
		fi; \
		echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/ci-$*

# the top's bench holds every slice, so its mutants and coverage cover both levels
ci-mutants:
	$(SIGNOFF) signoff/hpr_top.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/ci-mutants

.SECONDEXPANSION:
ci-layout-%: $$(addprefix $(BUILD_DIR)/%/,$$(CI_LAYOUT_$$*)) ;

ci-equivalence-%: $(BUILD_DIR)/%/$$(CI_NETLIST_$$*) ;

early-%: $(BUILD_DIR)/%/6_placed.odb
	$(SIGNOFF) signoff/$*.toml --early $(BUILD_DIR)/$*/6_placed.def

# own checks
unit:
	python3 -m unittest discover -s tests -p "test_*.py"

floorplan-check-%: $(BUILD_DIR)/%/6_placed.odb
	python3 scripts/check_floorplan.py $* --def $(BUILD_DIR)/$*/6_placed.def --pending signoff/pending \
		--settings flow/$*/setup.tcl --settings flow/$*/floorplan.tcl \
		$(if $(filter hpr_top,$*),--lef $(BUILD_DIR)/hpr_slice/hpr_slice.lef)

floorplan-check: $(foreach level,$(LEVELS),floorplan-check-$(level))

check: unit floorplan-check

# sign-off
# The slice signs off first, since the top's run reads the slice's verdict.
signoff-%: $(BUILD_DIR)/%/synth.v $(BUILD_DIR)/%/final.def $(BUILD_DIR)/%/final.gds
	$(SIGNOFF) signoff/$*.toml


own-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks

# sign-off runs in two lanes. the first builds both levels, then runs the
# slice's whole run first, since the top's run reads its verdict, the own
# checks but the whole-die DRC, and each level's ECO round and its run. the
# second, beside it, runs the whole-die DRC of each level and then of each
# ECO round once the first lane has built it (SIGNOFF_DRC_JOBS sessions; from
# a clean checkout at 8 the top's DRC and its round's took some 80 minutes
# each, and this lane ended 85 minutes after the first). every step runs even
# when one before it fails, and a DRC that was stopped goes on from its
# finished tiles
SIGNOFF_STEPS := signoff-hpr_slice signoff-hpr_top own-checks check \
	eco-hpr_slice eco-signoff-hpr_slice eco-hpr_top eco-signoff-hpr_top
SIGNOFF_DRC_STEPS := own-drc-hpr_slice own-drc-hpr_top eco-drc-hpr_slice eco-drc-hpr_top
SIGNOFF_DRC_JOBS ?= 7
SIGNOFF_MARKS = $(BUILD_DIR)/signoff/steps

signoff:
	@mkdir -p $(SIGNOFF_MARKS); rm -f $(SIGNOFF_MARKS)/*; \
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,synth.v final.def final.gds)) \
		|| { echo "signoff: the levels did not build"; exit 1; }; \
	( status=0; \
	  for step in $(SIGNOFF_DRC_STEPS); do \
	    case $$step in eco-drc-*) while [ ! -e $(SIGNOFF_MARKS)/eco-$${step#eco-drc-} ] && [ ! -e $(SIGNOFF_MARKS)/ended ]; do \
	      sleep 30; done;; esac; \
	    $(MAKE) --no-print-directory $$step DRC_JOBS=$(SIGNOFF_DRC_JOBS) || status=1; \
	    echo "signoff: $$step ended"; \
	  done; exit $$status ) > $(BUILD_DIR)/signoff/drc_lane.log 2>&1 & drc=$$!; \
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step CHECK_DRC=0 || status=1; \
		touch $(SIGNOFF_MARKS)/$$step; \
	done; \
	touch $(SIGNOFF_MARKS)/ended; \
	wait $$drc || status=1; \
	cat $(BUILD_DIR)/signoff/drc_lane.log; \
	exit $$status

own-drc-%:
	$(MAKE) --no-print-directory -f scripts/checks.mk $@ BUILD_DIR=$(BUILD_DIR)

# the ECO round's GDS over the whole die, as own-drc-LEVEL checks the frozen
# level's; a tile whose shapes are those of the frozen level's run is taken
# from that run, where it stands
eco-drc-%:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-drc-$* CHECK_GDS_$*=$(BUILD_DIR)/$*_eco$(ECO_ROUND_$*)/final.gds \
		CHECK_OUT=$(BUILD_DIR)/checks/eco BUILD_DIR=$(BUILD_DIR) \
		$(if $(wildcard $(BUILD_DIR)/checks/drc/$*/summary.json),DRC_REUSE=$(BUILD_DIR)/checks/drc/$*)

# the models and the bench come from their own make files
ifeq ($(wildcard murphi/model.mk),)
model:
	@echo "model: murphi/model.mk is missing"; exit 1
endif

ifeq ($(wildcard tb/sim.mk),)
sim:
	@echo "sim: tb/sim.mk is missing"; exit 1
endif
