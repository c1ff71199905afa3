# ----------------------------------------------------------------------------
# fast.mk   trial synthesis and placement of the 1.2 GHz grade
# ----------------------------------------------------------------------------

FAST_DIR       ?= build/fast
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_PNR_DIR   := $(FAST_DIR)/pnr
FAST_SDC       := constraints/fast/func.sdc
FAST_SDC_PARTS  = $(FAST_SDC) constraints/fast/shift.sdc constraints/func.sdc constraints/common.sdc constraints/shift.sdc
FAST_RTL_FILES  = $(addprefix $(FAST_DIR)/tree/,$(RTL_FILES))

# This file is read before the layout include, whose default is repeated here.
PNR_DIR        ?= build/pnr

.PHONY: fast-synth fast-place

fast-synth: $(FAST_SYNTH_DIR)/dp_bam.synth.v
fast-place: $(FAST_PNR_DIR)/dp_bam.place.odb

$(FAST_SYNTH_DIR)/dp_bam.synth.v: $(FAST_DIR)/design.json tools/synth.tcl $(FAST_SDC_PARTS)
	rm -rf $(FAST_SYNTH_DIR)/stages && mkdir -p $(FAST_SYNTH_DIR)
	SYNTH_SDC=$(FAST_SDC) gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(SYNTH_PARAMETERS) $(FAST_RTL_FILES) \
	    > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(FAST_SYNTH_DIR)/synth.log || true
	cat $(FAST_SYNTH_DIR)/reports/summary.txt

# The layout flow of release 1.0 through placement, on the grade's netlist
# and constraints.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(FAST_PNR_DIR)))
$(FAST_PNR_DIR)/dp_bam.place.odb: $(FAST_SYNTH_DIR)/dp_bam.synth.v $(FAST_SDC_PARTS) $(wildcard flow/*.tcl)
	$(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) PNR_NETLIST=$(FAST_SYNTH_DIR)/dp_bam.synth.v \
	  PNR_SDC=$(FAST_SDC) $(FAST_PNR_DIR)/dp_bam.place.odb
endif
