THREADS ?= 8
CPUS ?= 0-7
PINNED = taskset -c $(CPUS)

# synthesis: gatesyn SCRIPT TOP BUILD
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl

# place and route: laypnr takes OpenROAD's scripts
LAYOUT = $(PINNED) laypnr -threads $(THREADS) -no_splash -exit

# equivalence: eqcheck refuses paths through links, so it runs in the real folder
EQUIVALENCE = $(PINNED) eqcheck

# the final netlist's job: a reference and a netlist copy without the scan outputs
FINAL_EQUIVALENCE_JOB = $(PINNED) python3 tools/final_equivalence.py
final_equivalence_job = $(1)/final_eq/eqcheck.yaml

export FLOW_HOOKS := $(CURDIR)/tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# the synthesized netlist's job, written by the synthesis script
synth_equivalence_job = $(1)/eqcheck.yaml

# the simulator's own targets
SIM_TOOL_MAKE := tools/sim-poppy.mk

# an ECO round's netlist against the frozen netlist: the job's writer
ECO_EQUIVALENCE_JOB = $(PINNED) python3 tools/eco_equivalence.py
eco_equivalence_job = $(1)/eco_eq/eqcheck.yaml
