# ----------------------------------------------------------------------------
# power.mk   release 1.2 recovery on the routed design of release 1.1
# ----------------------------------------------------------------------------

POWER_DIR        ?= build/power
POWER_PNR_DIR    := $(POWER_DIR)/pnr
POWER_EQUIV_DIR  := $(POWER_DIR)/equiv
POWER_SCRIPTS     = flow/power_eco.tcl flow/settings.tcl flow/scenes.tcl
POWER_SDC         = constraints/func.sdc constraints/common.sdc constraints/shift.sdc

.PHONY: power-eco power-gds power-equiv

power-eco: $(POWER_PNR_DIR)/dp_bam.final.odb
power-gds: $(POWER_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A rerun of the layout flow with PNR_DIR set to the recovery folder would
# otherwise claim these files.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(POWER_PNR_DIR)))

$(POWER_PNR_DIR)/dp_bam.final.odb: $(ECO_PNR_DIR)/dp_bam.final.odb $(POWER_SCRIPTS) $(POWER_SDC)
	mkdir -p $(POWER_PNR_DIR)/reports
	ECO_START_DIR=$(abspath $(ECO_PNR_DIR)) RESULTS_DIR=$(abspath $(POWER_PNR_DIR)) \
	  REPORTS_DIR=$(abspath $(POWER_PNR_DIR))/reports SDC_FILE=$(abspath $(PNR_SDC)) NUM_CORES=$(PNR_THREADS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) -log $(POWER_PNR_DIR)/power.log flow/power_eco.tcl > /dev/null \
	  || { tail -20 $(POWER_PNR_DIR)/power.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(POWER_PNR_DIR)/power.log || { rm -f $@; exit 1; }
	grep '^power' $(POWER_PNR_DIR)/power.log
	test ! -f $(POWER_PNR_DIR)/reports/power_eco.rpt || cat $(POWER_PNR_DIR)/reports/power_eco.rpt

$(POWER_PNR_DIR)/dp_bam.final.def $(POWER_PNR_DIR)/dp_bam.final.v: $(POWER_PNR_DIR)/dp_bam.final.odb ;

$(POWER_PNR_DIR)/dp_bam.gds: $(POWER_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(POWER_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -r flow/gds.py \
	  || { rm -f $@; exit 1; }

endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The recovery changes no function, so its netlist is proved against the
# routed netlist of release 1.1, register by register, with the layout job
# of equiv.mk. eco-equiv carries the proof on to the patched RTL. Both
# netlists hold the scan chains: scan_en is held at 0 and scan_out is taken
# off both copies, as in the layout job.
power-equiv: $(ECO_PNR_DIR)/dp_bam.final.v $(POWER_PNR_DIR)/dp_bam.final.v
	rm -rf $(POWER_EQUIV_DIR) && mkdir -p $(POWER_EQUIV_DIR)/in
	perl -0pe '$(EQUIV_STRIP_CELLS);$(EQUIV_STRIP_SCAN)' $(ECO_PNR_DIR)/dp_bam.final.v > $(POWER_EQUIV_DIR)/in/golden.v
	perl -0pe '$(EQUIV_STRIP_CELLS);$(EQUIV_STRIP_SCAN)' $(POWER_PNR_DIR)/dp_bam.final.v > $(POWER_EQUIV_DIR)/in/netlist.v
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@CONSTANTS@|constants: {scan_en: 0}|" tools/equiv_layout.yaml \
	    | grep -v '^$$' > $(POWER_EQUIV_DIR)/job.yaml
	cd $$(realpath $(POWER_EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status
