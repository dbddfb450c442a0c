# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SETTINGS_FILES = tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL = laypnr
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log
PNR_HOOKS = tools/pnr_hooks.tcl

# SIMULATION
SIM_TOOL = poppy
# The build is capped as well, since compiling takes most of a bench run and otherwise
# starts a thread for every core.
SIM_THREADS ?= 4
SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# EQUIVALENCE
EQUIV_TOOL = eqcheck
EQUIV = $(EQUIV_TOOL) --config

# A new tool version reruns every stage that it serves.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
