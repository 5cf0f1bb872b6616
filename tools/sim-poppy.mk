POPPY_BUILD = $(SIM_BUILD)/poppy
POPPY_SEED ?= 7

.PHONY: sim-poppy sim-poppy-random

# four-state runs: make build/sim/poppy/ahb-1.log
# A run passes when poppy exits 0, which a failed assertion prevents, and the bench ends with BENCH PASS.
$(POPPY_BUILD)/%.log: $(SIM_SOURCES) sim-force
	@mkdir -p $(@D)
	@test=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
	poppy sim $(SIM_SOURCES) --top hpr_tb --seed $$seed --threads 1 --build-threads 1 \
		--cache $(POPPY_BUILD)/cache +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1; \
	echo "exit $$?" >> $@; \
	echo "$*: $$(grep -E '^BENCH' $@ | tail -1), $$(tail -1 $@)"

sim-poppy:
	@$(MAKE) --no-print-directory -j $(SIM_THREADS) $(foreach run,$(SIM_RUNS),$(POPPY_BUILD)/$(run).log)
	@passed=0; for run in $(SIM_RUNS); do \
		log=$(POPPY_BUILD)/$$run.log; \
		if grep -q "^BENCH PASS$$" $$log && test "$$(tail -1 $$log)" = "exit 0"; then \
			passed=$$((passed + 1)); \
		else \
			grep -H -A1 -E "^ERROR|^BENCH FAIL" $$log | head -6 >> $(SIM_BUILD)/failures.txt; \
		fi; \
	done; \
	echo "$$passed passed, $$(( $(words $(SIM_RUNS)) - passed )) failed"; \
	test $$passed -eq $(words $(SIM_RUNS))

# the reset run with the design's registers and memories drawn at random instead of unknown
sim-poppy-random: $(SIM_SOURCES)
	@mkdir -p $(POPPY_BUILD)
	poppy sim $(SIM_SOURCES) --top hpr_tb --seed $(POPPY_SEED) --threads 1 --build-threads 1 \
		--cache $(POPPY_BUILD)/cache --two-state=random:$(POPPY_SEED) --two-state-module hpr_top \
		+test=resets +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(POPPY_BUILD)/resets-random.log 2>&1; \
	status=$$?; grep -E "^BENCH" $(POPPY_BUILD)/resets-random.log | tail -1; \
	test $$status -eq 0 && grep -q "^BENCH PASS$$" $(POPPY_BUILD)/resets-random.log

# gate-level runs: the bench on both levels' routed netlists, with the kit's cell models
# The netlists run from an unknown state without delays. The cell models' specify
# blocks are left out, since only their timing checks drive the delayed inputs.
# The netlists are read where they stand and are never prerequisites, so that these runs
# cannot start the layout flow in the folder that holds them.
BUILD_DIR ?= build
GATE_BUILD = $(SIM_BUILD)/gates
GATE_NETLISTS ?= $(BUILD_DIR)/hpr_slice/final.v $(BUILD_DIR)/hpr_top/final.v
GATE_RUNS ?= $(SIM_RUNS)
GATE_CELLS = $(GATE_BUILD)/cells/asap7_cells.v
GATE_SOURCES = $(GATE_CELLS) $(wildcard rtl/models/*.v) $(GATE_NETLISTS) $(SIM_BENCH)

.PHONY: sim-gates

$(GATE_CELLS): scripts/kit_cells.py
	python3 scripts/kit_cells.py $@ > /dev/null

$(GATE_BUILD)/%.log: $(GATE_CELLS) $(SIM_BENCH) sim-force
	@test=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); start=$$(date +%s); \
	poppy sim $(GATE_SOURCES) --top hpr_tb --seed $$seed --threads 1 --build-threads 1 -nospecify \
		--cache $(GATE_BUILD)/cache +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1; \
	echo "exit $$?" >> $@; \
	echo "$*: $$(grep -E '^BENCH' $@ | tail -1), $$(tail -1 $@), $$(( $$(date +%s) - start )) s"

sim-gates: $(GATE_CELLS)
	@for netlist in $(GATE_NETLISTS); do \
		if test ! -s $$netlist; then echo "gates: no netlist $$netlist"; exit 1; fi; \
		echo "gates: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	done
	@$(MAKE) --no-print-directory -j $(SIM_THREADS) $(foreach run,$(GATE_RUNS),$(GATE_BUILD)/$(run).log)
	@passed=0; for run in $(GATE_RUNS); do \
		log=$(GATE_BUILD)/$$run.log; \
		if grep -q "^BENCH PASS$$" $$log && test "$$(tail -1 $$log)" = "exit 0"; then \
			passed=$$((passed + 1)); \
		else \
			grep -H -m 3 -E "^ERROR|^BENCH FAIL" $$log; \
		fi; \
	done; \
	echo "gates: $$passed passed, $$(( $(words $(GATE_RUNS)) - passed )) failed"; \
	test $$passed -eq $(words $(GATE_RUNS))
