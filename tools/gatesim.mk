# GATE-LEVEL SIMULATION

ifndef SIM
include tools/tools.mk
endif

GATESIM_NETLIST ?= build/bowdene_dma/6_final.v
GATESIM_OUT ?= build/gatesim
GATESIM_CHAINS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The simulator starts every net and flop unknown. The kit's cell models run untimed.
GATESIM_FLAGS = -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells share their function, so
# renamed copies are made in the build folder.
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
KIT_FILES = $(foreach part,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,$(KIT_MODELS)/asap7sc7p5t_$(part).v)
GATESIM_CELLS = build/gatesim/cells
GATESIM_CELL_FILES = $(KIT_FILES) $(GATESIM_CELLS)/cells_L.v $(GATESIM_CELLS)/cells_SL.v
GATESIM_MACROS = $(wildcard tb/models/*.v)

$(GATESIM_CELLS)/cells_%.v: $(KIT_FILES)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_FILES) > $@

.PHONY: scan-sim reset-sim scan-sim-test reset-sim-test gatesim-test

# SCAN SHIFT
# The chain table is traced from the netlist unless GATESIM_CHAINS names one. A chain that
# cannot be traced still fails the run, after the others have been simulated.
scan-sim: $(GATESIM_CELL_FILES)
	@test -f $(GATESIM_NETLIST) || { echo "scan-sim: FAIL, no netlist $(GATESIM_NETLIST)" >&2; exit 1; }
	@mkdir -p $(GATESIM_OUT)/scan
	@start=$$(date +%s); \
	python3 tests/gatesim/scan_netlist.py $(GATESIM_NETLIST) --out $(GATESIM_OUT)/scan > $(GATESIM_OUT)/scan/trace.log 2>&1; \
	traced=$$?; \
	grep -E '^(netlist|chains):|TRACE FAIL' $(GATESIM_OUT)/scan/trace.log; \
	printf '%s\n' $(GATESIM_CELL_FILES) $(GATESIM_MACROS) $(GATESIM_OUT)/scan/netlist.v tests/gatesim/scan_tb.sv \
	  > $(GATESIM_OUT)/scan/files.f; \
	$(SIM) $(GATESIM_FLAGS) -f $(GATESIM_OUT)/scan/files.f --top scan_tb \
	  +chains=$(or $(GATESIM_CHAINS),$(GATESIM_OUT)/scan/chains.hex) > $(GATESIM_OUT)/scan/sim.log 2>&1; \
	simulated=$$?; \
	grep -E '^(ERROR|SCAN)' $(GATESIM_OUT)/scan/sim.log; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN PASS' $(GATESIM_OUT)/scan/sim.log; then \
	  echo "scan-sim: PASS in $$seconds s ($(GATESIM_NETLIST))"; \
	else \
	  echo "scan-sim: FAIL in $$seconds s, trace exit $$traced, simulator exit $$simulated, see $(GATESIM_OUT)/scan"; \
	  exit 1; \
	fi

# RESET FROM UNKNOWN
reset-sim: $(GATESIM_CELL_FILES)
	@test -f $(GATESIM_NETLIST) || { echo "reset-sim: FAIL, no netlist $(GATESIM_NETLIST)" >&2; exit 1; }
	@mkdir -p $(GATESIM_OUT)/reset
	@start=$$(date +%s); \
	python3 tests/gatesim/scan_netlist.py $(GATESIM_NETLIST) --out $(GATESIM_OUT)/reset > $(GATESIM_OUT)/reset/trace.log 2>&1; \
	printf '%s\n' $(GATESIM_CELL_FILES) $(GATESIM_MACROS) $(GATESIM_OUT)/reset/netlist.v tests/gatesim/reset_tb.sv \
	  > $(GATESIM_OUT)/reset/files.f; \
	$(SIM) $(GATESIM_FLAGS) -f $(GATESIM_OUT)/reset/files.f --top reset_tb > $(GATESIM_OUT)/reset/sim.log 2>&1; \
	simulated=$$?; \
	grep -vE '^\s*Time:' $(GATESIM_OUT)/reset/sim.log | grep -E '^(ERROR|RESET|resets released|unknown bits|[0-9]+ samples|  )'; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$simulated -eq 0 ] && grep -q '^RESET PASS' $(GATESIM_OUT)/reset/sim.log; then \
	  echo "reset-sim: PASS in $$seconds s ($(GATESIM_NETLIST))"; \
	else \
	  echo "reset-sim: FAIL in $$seconds s, simulator exit $$simulated, see $(GATESIM_OUT)/reset"; \
	  exit 1; \
	fi

# FAULTS THAT MUST FAIL
scan-sim-test:
	GATESIM_NETLIST=$(GATESIM_NETLIST) tests/gatesim/run_faults.sh scan

reset-sim-test:
	GATESIM_NETLIST=$(GATESIM_NETLIST) tests/gatesim/run_faults.sh reset

gatesim-test:
	GATESIM_NETLIST=$(GATESIM_NETLIST) tests/gatesim/run_faults.sh scan reset
