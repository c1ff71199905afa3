# ----------------------------------------------------------------------------
# sim.mk   testbench runs in Verilator and Poppy
# ----------------------------------------------------------------------------

SIM_DIR      ?= build/sim
SIM_THREADS  ?= 4
SIM_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS   ?= tb/fakeram_256x64.sv
SIM_DESIGN   ?= design.json
SIM_BENCH    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_PERIOD   = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_RUNS     = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))'
SIM_BINARY   := $(SIM_DIR)/verilator/Vdp_bam_tb

# A link FIFO depth other than the design's default reaches the design only
# through BENCH_DEPTH (make sim SIM_DEPTH=8 SIM_DIR=build/sim8)
SIM_DEPTH    ?=
SIM_PARAMS    = $(if $(SIM_DEPTH),-GDEPTH=$(SIM_DEPTH) +define+BENCH_DEPTH)

# A run passes when its last line, after the simulator's own closing report, is BENCH PASS
define sim_judge
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	last=$$(grep -v '^- ' $(SIM_DIR)/$$name.$(1).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.$(1).log; then \
	  echo "pass  $$name"; \
	else \
	  echo "FAIL  $$name: $$last"; failed=$$((failed + 1)); \
	fi
endef

.PHONY: sim sim-poppy

# ----------------------------------------------------------------------------
# Verilator, built as sign-off builds the bench
# ----------------------------------------------------------------------------

$(SIM_BINARY): $(RTL_FILES) $(SIM_BENCH) $(SIM_MACROS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dp_bam_tb -Mdir $(SIM_DIR)/verilator --build-jobs $(SIM_THREADS) $(SIM_PARAMS) \
	  $(SIM_CELLS) $(SIM_MACROS) $(RTL_FILES) $(SIM_BENCH) > $(SIM_DIR)/verilator.log 2>&1

sim: $(SIM_BINARY)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.verilator.log 2>&1; \
	  $(call sim_judge,verilator); \
	done < <($(SIM_RUNS)); \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Poppy, four states, from unknown start values
# ----------------------------------------------------------------------------

sim-poppy:
	@mkdir -p $(SIM_DIR)/poppy; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  poppy sim --top dp_bam_tb --timescale 1ns/1ps --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy \
	    -v $(SIM_CELLS) $(SIM_MACROS) $(RTL_FILES) $(SIM_BENCH) $$args +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/$$name.poppy.log 2>&1; \
	  $(call sim_judge,poppy); \
	done < <($(SIM_RUNS)); \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]
