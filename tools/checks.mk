CHECK_THREADS ?= 4
CHECK_CPUS ?= 8-11
CHECK_PINNED = taskset -c $(CHECK_CPUS)

# layout sessions of the own checks: laypnr takes OpenROAD's Tcl
CHECK_LAYOUT = $(CHECK_PINNED) laypnr -threads $(CHECK_THREADS) -no_splash -exit

# four-state runs: $(call check_simulate,CACHE,TOP)
check_simulate = $(CHECK_PINNED) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1) --top $(2) --seed 1

# The kit's cell models run without their specify blocks, whose delayed inputs
# are only driven by the timing checks.
check_simulate_gates = $(call check_simulate,$(1),$(2)) -nospecify

# The design's assertions are left out of the reset run, since they judge
# unknown states before the reset has acted; the bench's runs keep them.
check_simulate_rtl = $(call check_simulate,$(1),$(2)) --no-assert
