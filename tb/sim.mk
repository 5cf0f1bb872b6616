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
