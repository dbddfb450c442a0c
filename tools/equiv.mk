# EQUIVALENCE OF THE LAST NETLIST AND THE RTL
# Read after the top-level Makefile, whose design, build folder and RTL list it takes:
#   make -f Makefile -f tools/equiv.mk equiv [EQUIV_NETLIST=...]
# A routed database (.odb) is accepted too, and its netlist is written first.
EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_LOG ?= $(LOGS)/equiv.log
EQUIV_STAGES ?= $(BUILD)/1_synth_stages
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 1800
EQUIV_BUDGET_GB ?= 16

EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Scan shift is held off. The stitched chains end on scan_out, which the RTL ties low.
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_EMPTY_CELLS = TAPCELL* FILLER* DECAP*

# LIBRARIES
# Every Vt that timing repair may use, then the macros, whose pins alone are compared.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

.PHONY: equiv

equiv:
	@mkdir -p $(dir $(EQUIV_LOG))
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) EQUIV_STAGES=$(EQUIV_STAGES) \
	  EQUIV_TOP=$(DESIGN) EQUIV_PARAMS="$(RTL_PARAMS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	  EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_EMPTY_CELLS="$(EQUIV_EMPTY_CELLS)" \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_BUDGET_GB=$(EQUIV_BUDGET_GB) \
	  EQUIV="$(EQUIV)" EQUIV_REF="$(SYNTH_TOOL) ref" EQUIV_PNR="$(PNR_TOOL) -exit -no_init -no_splash -threads $(EQUIV_THREADS)" \
	  tools/equiv/run_equiv.sh $(RTL_FILES) 2>&1 | tee $(EQUIV_LOG)
