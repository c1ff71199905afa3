# ----------------------------------------------------------------------------
# bank.mk   release 1.3 bank clock gating on the routed design of release 1.1
# ----------------------------------------------------------------------------

BANK_DIR       ?= build/bank
BANK_PATCH     := eco/bank_clock_gating.patch
BANK_TREE      := $(BANK_DIR)/tree
BANK_DESIGN    := $(BANK_DIR)/design.json
BANK_RTL_FILES  = $(addprefix $(BANK_TREE)/,$(RTL_FILES))
BANK_PNR_DIR   := $(BANK_DIR)/pnr
BANK_SYNTH_DIR := $(BANK_DIR)/synth
BANK_SCRIPTS    = flow/bank_eco.tcl flow/settings.tcl flow/scenes.tcl
BANK_SDC        = constraints/func.sdc constraints/common.sdc constraints/shift.sdc

# This file is read before the others, whose defaults are repeated here for
# the rules below.
ECO_PATCH     ?= eco/counted_beats.patch
ECO_PNR_DIR   ?= build/eco/pnr
PNR_DIR       ?= build/pnr
PNR_SDC       ?= constraints/func.sdc

.PHONY: bank-tree bank-synth bank-eco bank-gds bank-equiv bank-margins

bank-tree: $(BANK_DESIGN)
bank-synth: $(BANK_SYNTH_DIR)/dp_bam.synth.v
bank-eco: $(BANK_PNR_DIR)/dp_bam.final.odb
bank-gds: $(BANK_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Both patches apply to a copy of the sources, release 1.1's first.
$(BANK_DESIGN): $(ECO_PATCH) $(BANK_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(BANK_TREE) && mkdir -p $(BANK_TREE)
	cp -r rtl tb design.json $(BANK_TREE)/
	patch -d $(BANK_TREE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(BANK_TREE) -p1 --quiet --no-backup-if-mismatch < $(BANK_PATCH)
	$(PYTHON) scripts/eco_design.py $(BANK_TREE) > $@.part
	mv $@.part $@

$(BANK_RTL_FILES): $(BANK_DESIGN) ;

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(BANK_SYNTH_DIR)))
$(BANK_SYNTH_DIR)/dp_bam.synth.v: $(BANK_DESIGN) tools/synth.tcl $(BANK_SDC)
	rm -rf $(BANK_SYNTH_DIR)/stages && mkdir -p $(BANK_SYNTH_DIR)
	gatesyn tools/synth.tcl $(BANK_SYNTH_DIR) $(SYNTH_PARAMETERS) $(BANK_RTL_FILES) > $(BANK_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(BANK_SYNTH_DIR)/synth.log; exit 1; }
	cat $(BANK_SYNTH_DIR)/reports/summary.txt
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ifneq ($(abspath $(PNR_DIR)),$(abspath $(BANK_PNR_DIR)))

$(BANK_PNR_DIR)/dp_bam.final.odb: $(ECO_PNR_DIR)/dp_bam.final.odb $(BANK_SCRIPTS) $(BANK_SDC)
	mkdir -p $(BANK_PNR_DIR)/reports
	ECO_START_DIR=$(abspath $(ECO_PNR_DIR)) RESULTS_DIR=$(abspath $(BANK_PNR_DIR)) \
	  REPORTS_DIR=$(abspath $(BANK_PNR_DIR))/reports SDC_FILE=$(abspath $(PNR_SDC)) NUM_CORES=$(PNR_THREADS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(BANK_PNR_DIR)/bank.log flow/bank_eco.tcl > /dev/null \
	  || { tail -20 $(BANK_PNR_DIR)/bank.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(BANK_PNR_DIR)/bank.log || { rm -f $@; exit 1; }
	grep '^bank' $(BANK_PNR_DIR)/bank.log
	cat $(BANK_PNR_DIR)/reports/bank_eco.rpt

$(BANK_PNR_DIR)/dp_bam.final.def $(BANK_PNR_DIR)/dp_bam.final.v: $(BANK_PNR_DIR)/dp_bam.final.odb ;

$(BANK_PNR_DIR)/dp_bam.gds: $(BANK_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(BANK_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -r flow/gds.py \
	  || { rm -f $@; exit 1; }

endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The RTL with both patches against its synthesis, and that netlist against
# the layout, register by register.
bank-equiv: $(BANK_SYNTH_DIR)/dp_bam.synth.v $(BANK_PNR_DIR)/dp_bam.final.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(BANK_DIR)/equiv RTL_FILES="$(BANK_RTL_FILES)" \
	  SYNTH_DIR=$(BANK_SYNTH_DIR) EQUIV_SYNTH_NETLIST=$(BANK_SYNTH_DIR)/dp_bam.synth.v \
	  EQUIV_NETLIST=$(BANK_PNR_DIR)/dp_bam.final.v \
	  -o $(BANK_SYNTH_DIR)/dp_bam.synth.v -o $(BANK_PNR_DIR)/dp_bam.final.v

# ----------------------------------------------------------------------------
# Setup endpoints near zero slack
# ----------------------------------------------------------------------------

# Releases 1.1 and 1.3 side by side, each on its routed database with
# extracted wires. The layouts are not prerequisites, so that the report
# never starts a layout run.
bank-margins:
	@for dir in $(ECO_PNR_DIR) $(BANK_PNR_DIR); do \
	  echo "== $$dir"; \
	  LAYOUT_ODB=$$dir/dp_bam.final.odb MARGIN_REPORT=$$dir/reports/endpoint_margins.rpt \
	    SDC_FILE=$(abspath $(PNR_SDC)) NUM_CORES=4 \
	    $(PNR) -no_init -exit -threads 4 -log $$dir/endpoint_margins.log scripts/endpoint_margins.tcl > /dev/null \
	    || { tail -5 $$dir/endpoint_margins.log; exit 1; }; \
	  cat $$dir/reports/endpoint_margins.rpt; \
	done
