# ----------------------------------------------------------------------------
# checks.mk   credit latency, four-state and scan shift simulations
# ----------------------------------------------------------------------------

SIM          ?= poppy
PYTHON       ?= python3
CHECKS_DIR   ?= build/checks
CHECK_SEED   ?= 1
CHECK_RTL    ?= $(RTL_FILES)
SCAN_NETLIST ?= build/pnr/dp_bam.place.v

# Checkers of the bank gates' enables bound into the RTL by the four-state run
FOUR_STATE_PROBES ?= scripts/four_state_banks.sv

# SRAM model, and how the credit-latency run finds a bank's macros: split
# (a low and a high 256x64 macro a bank) or wide (one 256x128 macro a bank)
MACRO_MODEL ?= tb/fakeram_256x64.sv
BANK_FORM   ?= split

ifeq ($(filter split wide,$(BANK_FORM)),)
$(error BANK_FORM is $(BANK_FORM), not split or wide)
endif
BANK_DEFINES = $(if $(filter wide,$(BANK_FORM)),-D WIDE_BANKS)

CELL_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_MODELS      = $(if $(DEPTH),-G DEPTH=$(DEPTH)) -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODEL)
NETLIST_MODELS  = $(addprefix -v ,$(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)) $(MACRO_MODEL)
SIM_OPTIONS     = --seed $(CHECK_SEED) --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
TWO_STATE       = --two-state=random:$(CHECK_SEED) --two-state-module dp_bam

# $(call simulate,TOP,LOG,FILES): passes on exit code 0 with the PASS line
define simulate
$(SIM) sim --top $(1) $(SIM_OPTIONS) $(3) > $(2) 2>&1; status=$$?; \
grep -v '^poppy: note' $(2); \
test $$status -eq 0 && grep -q ': PASS' $(2)
endef

.PHONY: credit-latency credit-latency-netlist four-state scan-shift simulator-present

simulator-present:
	@command -v $(SIM) > /dev/null || { echo "simulator $(SIM) not found"; exit 1; }

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

credit-latency: simulator-present
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,credit_latency_tb,$(CHECKS_DIR)/credit_latency.log,$(BANK_DEFINES) $(RTL_MODELS) $(CHECK_RTL) scripts/credit_latency.sv)

# The same run on a routed netlist, with the cell models and no delays, at a
# given core period. The netlist is not a prerequisite, so that a check
# never starts the layout flow.
CREDIT_NETLIST   ?= build/pnr/dp_bam.final.v
CREDIT_PERIOD_NS ?= 1.0

credit-latency-netlist: simulator-present
	@test -f $(CREDIT_NETLIST) || { echo "credit-latency-netlist: $(CREDIT_NETLIST) not found"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(CREDIT_NETLIST) > $(CHECKS_DIR)/credit_latency_netlist.v
	@timeout 900 $(SIM) sim --top credit_latency_tb $(SIM_OPTIONS) -D NETLIST $(BANK_DEFINES) $(NETLIST_MODELS) \
	    $(CHECKS_DIR)/credit_latency_netlist.v scripts/credit_latency.sv +core_period_ns=$(CREDIT_PERIOD_NS) \
	    > $(CHECKS_DIR)/credit_latency_netlist.log 2>&1; status=$$?; \
	grep -v '^poppy: note' $(CHECKS_DIR)/credit_latency_netlist.log; \
	test $$status -ne 124 || echo "credit-latency-netlist: no end after 900 s"; \
	test $$status -eq 0 && grep -q ': PASS' $(CHECKS_DIR)/credit_latency_netlist.log

four-state: simulator-present
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,four_state_tb,$(CHECKS_DIR)/four_state.log,$(RTL_MODELS) $(CHECK_RTL) scripts/four_state.sv $(FOUR_STATE_PROBES))

# ----------------------------------------------------------------------------
# Scan chains of the stitched netlist
# ----------------------------------------------------------------------------

# The netlist is not a prerequisite, so that a check never starts the layout
# flow. Its chains are traced first. Both runs go to the end, so that a
# fault shows in each.
scan-shift: simulator-present
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: $(SCAN_NETLIST) not found"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) \
	    --plusargs $(CHECKS_DIR)/scan_shift/chains.f --copy $(CHECKS_DIR)/scan_shift/netlist.v
	@echo "four states, from unknown"; \
	( $(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift/four_state.log,$(NETLIST_MODELS) \
	    $(CHECKS_DIR)/scan_shift/netlist.v scripts/scan_shift.sv -f $(CHECKS_DIR)/scan_shift/chains.f +start=unknown) ); \
	four_state=$$?; \
	echo "two states, from random values"; \
	( $(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift/two_state.log,$(TWO_STATE) $(NETLIST_MODELS) \
	    $(CHECKS_DIR)/scan_shift/netlist.v scripts/scan_shift.sv -f $(CHECKS_DIR)/scan_shift/chains.f +start=known) ); \
	two_state=$$?; \
	test $$four_state -eq 0 -a $$two_state -eq 0
