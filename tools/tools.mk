# Tool names and options

THREADS ?= 4

# Synthesis
SYNTH       ?= gatesyn
SYNTH_FLAGS ?=
SYNTH_RUN    = $(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl

# Place and route, in OpenROAD's commands
PNR       ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN    = env PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS)

# Simulation and equivalence
SIM       ?= poppy
EQUIV     ?= eqcheck
EQUIV_RUN  = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh

# Versions, for the stamps of the stages
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(PNR) --version 2>/dev/null | head -1)
