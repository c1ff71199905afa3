# ----------------------------------------------------------------------------
# eco.mk   release 1.1 ECO on the routed design of release 1.0
# ----------------------------------------------------------------------------

ECO_DIR       ?= build/eco
ECO_PATCH     := eco/counted_beats.patch
ECO_TREE      := $(ECO_DIR)/tree
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SCRIPTS    = flow/eco.tcl flow/settings.tcl flow/scenes.tcl
ECO_SDC        = constraints/func.sdc constraints/common.sdc constraints/shift.sdc

# This file is read before the layout and synthesis includes, whose
# defaults are repeated here for the rules below.
PNR_DIR       ?= build/pnr
PNR_SDC       ?= constraints/func.sdc

.PHONY: eco-tree eco-synth eco eco-gds eco-equiv

eco-tree: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_DIR)/dp_bam.synth.v
eco: $(ECO_PNR_DIR)/dp_bam.final.odb
eco-gds: $(ECO_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The patch applies to a copy of the sources, so that the frozen tree still
# rebuilds release 1.0. The design description of the copy names its files
# from the repository's root.
$(ECO_DESIGN): $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl tb design.json $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_TREE) > $@.part
	mv $@.part $@

$(ECO_RTL_FILES): $(ECO_DESIGN) ;

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The sign-off proofs compare the ECO layout with this netlist. The guard
# keeps the rule out of the equivalence run below, which names this folder
# as its synthesis.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_SYNTH_DIR)/dp_bam.synth.v: $(ECO_DESIGN) tools/synth.tcl $(ECO_SDC)
	rm -rf $(ECO_SYNTH_DIR)/stages && mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_PARAMETERS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/reports/summary.txt
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A rerun of the layout flow with PNR_DIR set to the ECO folder would
# otherwise claim these files.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR_DIR)))

$(ECO_PNR_DIR)/dp_bam.final.odb: $(PNR_DIR)/dp_bam.final.odb $(ECO_SCRIPTS) $(ECO_SDC)
	mkdir -p $(ECO_PNR_DIR)/reports
	ECO_START_DIR=$(abspath $(PNR_DIR)) RESULTS_DIR=$(abspath $(ECO_PNR_DIR)) \
	  REPORTS_DIR=$(abspath $(ECO_PNR_DIR))/reports SDC_FILE=$(abspath $(PNR_SDC)) NUM_CORES=$(PNR_THREADS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO_PNR_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -20 $(ECO_PNR_DIR)/eco.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(ECO_PNR_DIR)/eco.log || { rm -f $@; exit 1; }
	grep '^eco' $(ECO_PNR_DIR)/eco.log
	cat $(ECO_PNR_DIR)/reports/eco_timing.rpt

$(ECO_PNR_DIR)/dp_bam.final.def $(ECO_PNR_DIR)/dp_bam.final.v: $(ECO_PNR_DIR)/dp_bam.final.odb ;

$(ECO_PNR_DIR)/dp_bam.gds: $(ECO_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(ECO_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -r flow/gds.py \
	  || { rm -f $@; exit 1; }

endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The patched RTL against its synthesis, and that netlist against the ECO
# layout, register by register.
eco-equiv: $(ECO_SYNTH_DIR)/dp_bam.synth.v $(ECO_PNR_DIR)/dp_bam.final.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_DIR)/equiv RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/dp_bam.synth.v \
	  EQUIV_NETLIST=$(ECO_PNR_DIR)/dp_bam.final.v \
	  -o $(ECO_SYNTH_DIR)/dp_bam.synth.v -o $(ECO_PNR_DIR)/dp_bam.final.v
