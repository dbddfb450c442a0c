DESIGN = bowdene_dma
THREADS ?= 8
NUM_STREAMS ?=

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD = build/$(DESIGN)
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
FUNC_SDC = constraints/$(DESIGN)_func.sdc

export DESIGN_TOP = $(DESIGN)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
export PLATFORM_DIR
export THREADS
export PNR_HOOKS

include tools/tools.mk

SIGNOFF_THREADS ?= 4

.PHONY: power-sources all synth floorplan place cts route eco finish early check model bench ci signoff clean FORCE check-floorplan flow-ci test-scripts check-rules check-clock check-vt test-checks handoff check-handoff test-streams

all: finish

include tools/gatesim.mk
include tools/equiv.mk

# RTL
# The file list comes from design.json where it exists.
RTL_FILES := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.v)
endif
RTL_PARAMS = $(if $(NUM_STREAMS),NUM_STREAMS=$(NUM_STREAMS))

# CONTENT STAMPS
# A stamp holds the hash of its stage's input files and settings, and is rewritten
# only when that hash changes. Stages depend on stamps, so a touched file with the
# same content reruns nothing and a changed one reruns its stage and those after it.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SETTINGS_FILES)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(RTL_PARAMS) $(PLATFORM_DIR) $(SYNTH_VT) $(SYNTH_EFFORT)

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" RTL_PARAMS="$(RTL_PARAMS)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) 2>&1 | tee $(LOGS)/1_synth.log

synth: $(BUILD)/1_synth.v

# FLOORPLAN AND POWER GRID
export NETLIST = $(BUILD)/1_synth.v
export SDC_FILE = $(FUNC_SDC)

FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/2_1_floorplan.log flow/floorplan.tcl
	$(PNR) $(PNR_LOG) $(LOGS)/2_2_pdn.log flow/pdn.tcl

floorplan: $(BUILD)/2_floorplan.odb

# PLACEMENT
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/procs.tcl \
  flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl

$(STAMPS)/place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,place,$(PLACE_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/3_place.log flow/place.tcl

place: $(BUILD)/3_place.odb

# CLOCK TREE
CTS_INPUTS = $(BUILD)/3_place.odb $(FUNC_SDC) flow/setup.tcl flow/procs.tcl flow/cts.tcl $(PNR_HOOKS)

$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call content_stamp,cts,$(CTS_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(STAMPS)/cts.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/4_cts.log flow/cts.tcl

cts: $(BUILD)/4_cts.odb

# ROUTING
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(FUNC_SDC) flow/setup.tcl flow/procs.tcl flow/route.tcl $(PNR_HOOKS)

$(STAMPS)/route.sha: $(BUILD)/4_cts.odb FORCE
	$(call content_stamp,route,$(ROUTE_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/5_route.log flow/route.tcl

route: $(BUILD)/5_route.odb

# REPAIR OF THE ROUTER'S LAST MARKERS
ECO_INPUTS = $(BUILD)/5_route.odb $(FUNC_SDC) flow/setup.tcl flow/procs.tcl flow/eco.tcl

$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call content_stamp,eco,$(ECO_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.def &: $(STAMPS)/eco.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/5_3_eco.log flow/eco.tcl

eco: $(BUILD)/5_3_eco.odb

# FINAL VIEWS
FINISH_INPUTS = $(BUILD)/5_3_eco.odb $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc flow/setup.tcl flow/procs.tcl flow/finish.tcl \
  flow/def_to_gds.py

$(STAMPS)/finish.sha: $(BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,finish,$(FINISH_INPUTS),$(PNR_VERSION) $(PLATFORM_DIR))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(STAMPS)/finish.sha
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/6_final.log flow/finish.tcl

finish: $(BUILD)/6_final.gds

# HAND-OFF VIEWS
# The chip's views of the final layout. Each SDC session loads SS, TT and FF together, and
# each timing model is written in a session of its own.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_SPEF_ss = slow
HANDOFF_SPEF_tt = typical
HANDOFF_SPEF_ff = fast
HANDOFF_PROCESS_ss = SS
HANDOFF_PROCESS_tt = TT
HANDOFF_PROCESS_ff = FF
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(HANDOFF)/$(DESIGN)_physical.v $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(BUILD)/6_final.odb \
  flow/setup.tcl flow/handoff.tcl flow/handoff_lef.py
	@mkdir -p $(LOGS)
	$(PNR) $(PNR_LOG) $(LOGS)/handoff.log flow/handoff.tcl

$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/work/model_func.sdc &: $(BUILD)/6_final.odb $(FUNC_SDC) \
  flow/handoff_corners.tcl flow/handoff_sdc.tcl
	@mkdir -p $(LOGS)
	HANDOFF_MODE=func $(PNR) $(PNR_LOG) $(LOGS)/handoff_sdc_func.log flow/handoff_sdc.tcl

$(HANDOFF)/$(DESIGN)_shift.sdc: $(BUILD)/6_final.odb constraints/$(DESIGN)_shift.sdc \
  flow/handoff_corners.tcl flow/handoff_sdc.tcl
	@mkdir -p $(LOGS)
	HANDOFF_MODE=shift $(PNR) $(PNR_LOG) $(LOGS)/handoff_sdc_shift.log flow/handoff_sdc.tcl

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/work/model_func.sdc flow/handoff_corners.tcl flow/handoff_model.tcl
	@mkdir -p $(LOGS)
	HANDOFF_CORNER=$* $(PNR) $(PNR_LOG) $(LOGS)/handoff_model_$*.log flow/handoff_model.tcl

$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final_$(HANDOFF_SPEF_$*).spef $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_VIEWS)

# The abstract against the final DEF and the reserved tracks, and each model against the block's
# own timing at its corner. Only the router's timer reads the final database.
check-handoff: handoff
	@status=0; \
	python3 scripts/check_lef.py $(HANDOFF)/$(DESIGN).lef $(BUILD)/6_final.def 2>&1 | tee $(LOGS)/check_lef.log || status=1; \
	for corner in $(HANDOFF_CORNERS); do $(MAKE) --no-print-directory check-model-$$corner || status=1; done; \
	exit $$status

check-model-%: $(HANDOFF)/$(DESIGN)_%.lib
	LAYOUT=$(BUILD)/6_final.odb MODEL=$< SDC=$(HANDOFF)/work/model_func.sdc \
	  SPEF=$(BUILD)/6_final_$(HANDOFF_SPEF_$*).spef PROCESS=$(HANDOFF_PROCESS_$*) \
	  ARCS=$(HANDOFF)/reports/block_arcs_$*.txt $(PNR) scripts/check_timing_model.tcl 2>&1 | tee $(LOGS)/check_model_$*.log

# LAYOUT PICTURE
# Placement of the routed block before fill, committed as the README's picture
PYTHON_EXE ?= python3

.PHONY: picture
picture: $(BUILD)/5_3_eco.def
	$(PYTHON_EXE) flow/picture.py $< doc/images/bowdene_dma_layout.png

# PROJECT CHECKS
# Each runs in OpenROAD on the final DEF and exits non-zero on a miss.
TIMER ?= openroad

check-rules: $(BUILD)/6_final.def
	LAYOUT=$< $(TIMER) -exit -no_init scripts/check_rules.tcl 2>&1 | tee $(LOGS)/check_rules.log

check-clock: $(BUILD)/6_final.def
	LAYOUT=$< SPEF=$(BUILD)/6_final_slow.spef $(TIMER) -exit -no_init scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log

check-vt: $(BUILD)/6_final.def
	LAYOUT=$< $(TIMER) -exit -no_init scripts/check_vt.tcl 2>&1 | tee $(LOGS)/check_vt.log

test-checks:
	TIMER=$(TIMER) tests/run_checks.sh

# Reset levels seen late or early at each endpoint, and FLUSHED after a register reset.
# RTL_DIR=DIR runs both on other RTL.
.PHONY: test-resets
test-resets:
	@status=0; \
	tests/reset_split/run.sh || status=1; \
	tests/flushed/run.sh || status=1; \
	exit $$status

# SIGN-OFF
# The early check takes the placed DEF, or any netlist or DEF given as EARLY_INPUT.
EARLY_INPUT ?= $(BUILD)/3_place.def

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(THREADS)

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS)

# CI
# The flow runs at full size to the final views, and the flow gate judges every stage's
# misses against signoff/pending.
check-floorplan: $(BUILD)/3_place.def
	scripts/check_floorplan --start $(BUILD)/2_1_floorplan.def $(BUILD)/3_place.def 2>&1 | tee $(LOGS)/check_floorplan.log

flow-ci: cts
	-$(MAKE) finish
	python3 scripts/flow_gate.py $(BUILD)/reports 2>&1 | tee $(LOGS)/flow_gate.log

test-scripts:
	tests/run_floorplan_checks.sh
	tests/run_flow_gate_checks.sh
	TIMER=$(TIMER) tests/run_checks.sh
	TIMER=$(TIMER) tests/run_handoff_checks.sh

# The rate cases of the top-level bench, built at each size listed
STREAMS_SIZES ?= 12

test-streams:
	tests/streams/run.sh $(STREAMS_SIZES)

# The bump points follow the outline, so the grid's own list is copied into the configuration
# before a whole run.
power-sources: $(BUILD)/2_floorplan.odb
	python3 scripts/power_sources.py $(BUILD)/power_sources.toml $(SIGNOFF_CONFIG)

# A whole run: the sign-off command, then the project's own checks of what it does not
# measure. Every one runs, and the target fails if any did. SIGNOFF_ARGS=--record keeps the
# run's row in runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: finish power-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-rules || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) scan-sim reset-sim || status=1; \
	$(MAKE) check-handoff || status=1; \
	$(MAKE) test-resets test-streams || status=1; \
	exit $$status

ci: test-scripts test-resets test-streams check flow-ci equiv early check-floorplan scan-sim reset-sim gatesim-test

# MODEL AND BENCH
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing: no protocol model can run" >&2; exit 1
endif

include formal/formal.mk

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@echo "tb/bench.mk is missing: no bench can run" >&2; exit 1
endif

clean:
	rm -rf $(BUILD)

FORCE:
