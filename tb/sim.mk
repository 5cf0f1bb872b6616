SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.6944
SIM_RUNS ?= workload-1 formats-1 formats-2 learning-1 learning-2 contention-1 contention-2 ahb-1 resets-1 resets-2

# the design's files in the order that its description lists them
SIM_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpr_top.json"))["files"]))')
SIM_MODELS := $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv)
SIM_BENCH := tb/hpr_tb.sv
SIM_SOURCES := $(SIM_MODELS) $(SIM_DESIGN) $(SIM_BENCH)
SIM_CASES := $(foreach run,$(SIM_RUNS),tests/cases/$(subst -,_s,$(run)).script.hex)

.PHONY: sim sim-build sim-cases sim-clean sim-force

sim-cases:
	python3 tests/gen_cases.py

sim-build: $(SIM_BUILD)/verilator/hpr_tb

$(SIM_BUILD)/verilator/hpr_tb: $(SIM_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-WIDTH -j $(SIM_THREADS) \
		--Mdir $(@D) --top-module hpr_tb -o hpr_tb $(SIM_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

# one run: make build/sim/verilator/learning-2.log
# The reset run also starts from random register and memory contents.
$(SIM_BUILD)/verilator/%.log: $(SIM_BUILD)/verilator/hpr_tb sim-force
	@test=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
	extra=$$(test $$test = resets && echo "+verilator+rand+reset+2 +verilator+seed+$$seed"); \
	start=$$(date +%s%N); \
	$(SIM_BUILD)/verilator/hpr_tb +test=$$test +seed=$$seed +verilator+error+limit+30 $$extra \
		+period_ns=$(SIM_PERIOD_NS) > $@ 2>&1; \
	echo "$*: $$(grep -E '^BENCH' $@ | tail -1), $$(grep -c -E '%Error|Assertion failed' $@) errors, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

sim: $(SIM_BUILD)/verilator/hpr_tb
	@rm -f $(SIM_BUILD)/failures.txt
	@$(MAKE) --no-print-directory -j $(SIM_THREADS) $(foreach run,$(SIM_RUNS),$(SIM_BUILD)/verilator/$(run).log)
	@passed=0; for run in $(SIM_RUNS); do \
		log=$(SIM_BUILD)/verilator/$$run.log; \
		grep -H -E "%Error|BENCH FAIL" $$log | head -5 >> $(SIM_BUILD)/failures.txt; \
		if test "$$(grep -E '^BENCH' $$log | tail -1)" = "BENCH PASS" && ! grep -q -E "%Error|Assertion failed" $$log; then \
			passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$(( $(words $(SIM_RUNS)) - passed )) failed"; \
	test $$passed -eq $(words $(SIM_RUNS))

sim-clean:
	rm -rf $(SIM_BUILD)

sim-force:

-include $(SIM_TOOL_MAKE)

# bench with checkers bound inside the design
# It runs the same cases as the bench, with each checker's $error failing the run.
CHECKS_BUILD = $(SIM_BUILD)/checks
CHECKS_BENCH := $(wildcard tests/checks/*.sv)
CHECKS_RTL ?= $(SIM_DESIGN)

.PHONY: sim-checks sim-checks-fault

$(CHECKS_BUILD)/%/hpr_tb: $(SIM_MODELS) $(SIM_BENCH) $(CHECKS_BENCH) $(CHECKS_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-WIDTH -j $(SIM_THREADS) \
		--Mdir $(@D) --top-module hpr_tb -o hpr_tb $(SIM_MODELS) $(CHECKS_RTL) $(SIM_BENCH) $(CHECKS_BENCH) \
		> $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(CHECKS_BUILD)/design/%.log: $(CHECKS_BUILD)/design/hpr_tb sim-force
	@test=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
	extra=$$(test $$test = resets && echo "+verilator+rand+reset+2 +verilator+seed+$$seed"); \
	$(CHECKS_BUILD)/design/hpr_tb +test=$$test +seed=$$seed $$extra +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1; \
	echo "$*: $$(grep -E '^BENCH' $@ | tail -1), $$(grep -c -E '%Error' $@) errors"

sim-checks: $(CHECKS_BUILD)/design/hpr_tb
	@$(MAKE) --no-print-directory -j $(SIM_THREADS) $(foreach run,$(SIM_RUNS),$(CHECKS_BUILD)/design/$(run).log)
	@passed=0; for run in $(SIM_RUNS); do \
		log=$(CHECKS_BUILD)/design/$$run.log; \
		if test "$$(grep -E '^BENCH' $$log | tail -1)" = "BENCH PASS" && ! grep -q -E "%Error" $$log; then \
			passed=$$((passed + 1)); \
		else \
			grep -H -m 3 -E "%Error|BENCH FAIL" $$log; \
		fi; \
	done; \
	echo "checks: $$passed passed, $$(( $(words $(SIM_RUNS)) - passed )) failed"; \
	test $$passed -eq $(words $(SIM_RUNS))

# The allocator of this copy never raises the state initialization, so the first
# header of each learned context reads a word that nothing wrote. The state checker
# must report it.
$(CHECKS_BUILD)/fault/rtl/top/hpr_allocator.sv: rtl/top/hpr_allocator.sv
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py drop-line $< $@ --line "table_init_valid_next = 1'b1;"

sim-checks-fault: $(CHECKS_BUILD)/fault/rtl/top/hpr_allocator.sv
	@$(MAKE) --no-print-directory $(CHECKS_BUILD)/fault/hpr_tb \
		CHECKS_RTL="$(subst rtl/top/hpr_allocator.sv,$(CHECKS_BUILD)/fault/rtl/top/hpr_allocator.sv,$(SIM_DESIGN))"
	@$(CHECKS_BUILD)/fault/hpr_tb +test=learning +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(CHECKS_BUILD)/fault/learning-1.log 2>&1; \
	if grep -q "read before its initialization" $(CHECKS_BUILD)/fault/learning-1.log; then \
		echo "FAULT CAUGHT: $$(grep -m 1 'read before its initialization' $(CHECKS_BUILD)/fault/learning-1.log)"; \
	else \
		echo "FAULT MISSED: the state checker said nothing, see $(CHECKS_BUILD)/fault/learning-1.log"; exit 1; \
	fi

# the bench with the slices at fewer rewrite lanes
# The top builds its slices at the default of 8 lanes, where every format passes in one
# cycle, so the second pass and the lane count's comparison with a format's rewrites never
# act there. These copies of the top give all four slices LANES lanes: at 4 formats 1 and 5
# take a second pass, at 5 format 5 alone. The workload and learning runs are left out,
# since they hold the block to one header a cycle and the ingress to 13 cycles of latency,
# which fewer than 6 lanes do not give (Specification, section Function).
LANES_BUILD = $(SIM_BUILD)/lanes
LANES_COUNTS ?= 4 5
LANES_RUNS ?= formats-1 formats-2 contention-1 contention-2 ahb-1 resets-1 resets-2
LANES_FAULT_RUN := formats-1

.PHONY: sim-lanes sim-lanes-fault

# a build folder is named by its lane count, with a suffix for a copy that holds a fault
$(LANES_BUILD)/%/rtl/hpr_top.sv: rtl/top/hpr_top.sv
	@mkdir -p $(@D)
	@lanes=$(firstword $(subst -, ,$*)); \
	sed "s/^  hpr_slice u_slice\([0-3]\) (/  hpr_slice #(.REWRITE_LANES ($$lanes)) u_slice\1 (/" $< > $@.new; \
	if test $$(grep -c "hpr_slice #(.REWRITE_LANES ($$lanes)) u_slice" $@.new) -ne 4; then \
		echo "sim-lanes: $< no longer instantiates u_slice0 to u_slice3 as this copy expects"; rm -f $@.new; exit 1; \
	fi; \
	mv $@.new $@

# the design's files, each taken from the build folder's rtl/ where a copy stands there
$(LANES_BUILD)/%/hpr_tb: $(LANES_BUILD)/%/rtl/hpr_top.sv $(SIM_MODELS) $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-WIDTH -j $(SIM_THREADS) \
		--Mdir $(@D) --top-module hpr_tb -o hpr_tb $(SIM_MODELS) \
		$(foreach file,$(SIM_DESIGN),$(firstword $(wildcard $(@D)/rtl/$(notdir $(file))) $(file))) $(SIM_BENCH) \
		> $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(LANES_BUILD)/%.log: sim-force
	@dir=$(@D); run=$(notdir $*); test=$(word 1,$(subst -, ,$(notdir $*))); seed=$(word 2,$(subst -, ,$(notdir $*))); \
	extra=$$(test $$test = resets && echo "+verilator+rand+reset+2 +verilator+seed+$$seed"); \
	$$dir/hpr_tb +test=$$test +seed=$$seed +verilator+error+limit+30 $$extra +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1; \
	echo "lanes $$(basename $$dir) $$run: $$(grep -E '^BENCH' $@ | tail -1), $$(grep -c -E '%Error|Assertion failed' $@) errors"

sim-lanes-%: $(LANES_BUILD)/%/hpr_tb
	@$(MAKE) --no-print-directory -j $(SIM_THREADS) $(foreach run,$(LANES_RUNS),$(LANES_BUILD)/$*/$(run).log)

sim-lanes:
	@$(MAKE) --no-print-directory -j 2 $(foreach lanes,$(LANES_COUNTS),$(LANES_BUILD)/$(lanes)/hpr_tb)
	@failed=0; for lanes in $(LANES_COUNTS); do \
		$(MAKE) --no-print-directory sim-lanes-$$lanes; \
		for run in $(LANES_RUNS); do \
			log=$(LANES_BUILD)/$$lanes/$$run.log; \
			if test "$$(grep -E '^BENCH' $$log | tail -1)" != "BENCH PASS" || grep -q -E "%Error|Assertion failed" $$log; then \
				grep -H -m 3 -E "%Error|BENCH FAIL" $$log; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "lanes: $$(( $(words $(LANES_COUNTS)) * $(words $(LANES_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# The ingress of this copy counts two rewrites fewer than each format has, so that at 4
# lanes formats 1 and 5 take one pass and lose their last carried fields. The lane bench
# must fail on it.
$(LANES_BUILD)/4-fault/rtl/hpr_ingress_pkg.sv: rtl/slice/hpr_ingress_pkg.sv
	@mkdir -p $(@D)
	sed "s/rewrite_count = number + 1;/rewrite_count = number - 1;/" $< > $@
	@if cmp -s $< $@; then echo "sim-lanes-fault: $< did not change"; rm -f $@; exit 1; fi

$(LANES_BUILD)/4-fault/hpr_tb: $(LANES_BUILD)/4-fault/rtl/hpr_ingress_pkg.sv

sim-lanes-fault: $(LANES_BUILD)/4-fault/hpr_tb
	@log=$(LANES_BUILD)/4-fault/$(LANES_FAULT_RUN).log; \
	$(MAKE) --no-print-directory $$log; \
	if grep -q -E "Assertion failed.*buf[0-3]_tx frame [0-9]+: window" $$log; then \
		echo "FAULT CAUGHT: $$(grep -m 1 -o -E 'buf[0-3]_tx frame [0-9]+: window.*' $$log)"; \
	else \
		echo "FAULT MISSED: the lane bench saw no wrong compressed header, see $$log"; exit 1; \
	fi

# proofs
# Each proves a property of the ingress or the allocator, with its inputs free, from the first reset on.
# FORMAL_ROOT names the tree whose rtl/ is read, so that a copy with a fault can be proven too.
FORMAL_BUILD = $(SIM_BUILD)/formal
FORMAL_ROOT ?= $(CURDIR)
FORMAL_PROOFS := skid_push untagged_dei allocator_state
FORMAL_DESIGN := tb/cells/ICGx2_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.v \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpr_slice.json"))["files"]))') \
	rtl/top/hpr_allocator.sv

.PHONY: formal formal-fault $(foreach proof,$(FORMAL_PROOFS),formal-$(proof))

formal: $(foreach proof,$(FORMAL_PROOFS),formal-$(proof))

$(foreach proof,$(FORMAL_PROOFS),formal-$(proof)): formal-%: tests/formal/%.sby tests/formal/%.sv
	@mkdir -p $(FORMAL_BUILD)
	@printf '%s\n' $(addprefix $(FORMAL_ROOT)/,$(FORMAL_DESIGN)) > $(FORMAL_BUILD)/$*.f
	@{ cat tests/formal/$*.sby; printf '\n[files]\ndesign.f %s\n%s\n' $(abspath $(FORMAL_BUILD)/$*.f) $(abspath tests/formal/$*.sv); } \
		> $(FORMAL_BUILD)/$*.sby
	@sby -f -d $(FORMAL_BUILD)/$* $(FORMAL_BUILD)/$*.sby > $(FORMAL_BUILD)/$*.log 2>&1; \
	status=$$?; echo "formal $*: $$(grep -o -E 'DONE \([A-Z]+, rc=[0-9]+\)' $(FORMAL_BUILD)/$*.log || echo 'no result')"; \
	test $$status -eq 0

# a copy whose fault breaks each property, which its proof must then fail. The engine's
# verdict is read, since the solver's counterexample cannot be written back onto the
# reader's flattened names and the run then ends in an error.
FORMAL_FAULT_skid_push := rtl/slice/hpr_ingress.sv s/assign advance_next = !output_skid_next \&\& /assign advance_next = /
FORMAL_FAULT_untagged_dei := rtl/slice/hpr_ingress_parser.sv s/first == 8'h45/first[3:0] == 4'h5/
FORMAL_FAULT_allocator_state := rtl/top/hpr_allocator.sv s/state_next\[INITIALIZE\] = !drop;/state_next[INITIALIZE] = 1'b1;/

formal-fault:
	@failed=0; for proof in $(FORMAL_PROOFS); do \
		root=$(abspath $(FORMAL_BUILD))/fault-$$proof; \
		rm -rf $$root; mkdir -p $$root; cp -r rtl tb designs $$root/; \
		$(MAKE) --no-print-directory formal-fault-edit-$$proof ROOT=$$root; \
		if $(MAKE) --no-print-directory formal-$$proof FORMAL_ROOT=$$root FORMAL_BUILD=$$root/proof > /dev/null 2>&1; then \
			echo "FAULT MISSED: formal $$proof passed on $$root"; failed=$$((failed + 1)); \
		elif grep -q "returned FAIL" $$root/proof/$$proof.log; then \
			echo "FAULT CAUGHT: formal $$proof failed on $$root"; \
		else \
			echo "FAULT MISSED: formal $$proof ended without a result, see $$root/proof/$$proof.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

formal-fault-edit-%:
	@file=$(word 1,$(FORMAL_FAULT_$*)); \
	sed -i "$(wordlist 2,20,$(FORMAL_FAULT_$*))" $(ROOT)/$$file; \
	if cmp -s $$file $(ROOT)/$$file; then echo "formal-fault: $$file did not change"; exit 1; fi
