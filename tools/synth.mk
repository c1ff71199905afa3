# ----------------------------------------------------------------------------
# synth.mk   synthesis of dp_bam with gatesyn
# ----------------------------------------------------------------------------

RTL_FILES        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SYNTH_PARAMETERS ?= $(if $(DEPTH),DEPTH=$(DEPTH))
SYNTH_DIR        := build/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/dp_bam.synth.v
SYNTH_STAGES     := $(SYNTH_DIR)/stages
SYNTH_SDC        := constraints/func.sdc constraints/common.sdc

.PHONY: synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_PARAMETERS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/reports/summary.txt
