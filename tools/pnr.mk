# ----------------------------------------------------------------------------
# pnr.mk   router runs for floorplan and placement
# ----------------------------------------------------------------------------

PNR           ?= laypnr
PNR_THREADS   ?= $(or $(THREADS),8)
PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= build/synth/dp_bam.synth.v
PNR_SDC       ?= constraints/func.sdc
PNR_SDC_PARTS ?= $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))common.sdc)

PNR_ENV = SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
          SDC_FILE=$(abspath $(PNR_SDC)) \
          RESULTS_DIR=$(abspath $(PNR_DIR)) \
          REPORTS_DIR=$(abspath $(PNR_DIR))/reports \
          NUM_CORES=$(PNR_THREADS)

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl \
                    flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl \
                    flow/place_reports.tcl

# A constraint that matches nothing is only a warning of the timer: it fails
# the run here.
PNR_UNMATCHED = '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

.PHONY: floorplan place

floorplan: $(PNR_DIR)/dp_bam.floorplan.odb
place: $(PNR_DIR)/dp_bam.place.odb

$(PNR_DIR)/dp_bam.floorplan.odb: $(PNR_NETLIST) $(PNR_SDC_PARTS) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(PNR_DIR)/reports
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/floorplan.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/floorplan.log || { rm -f $@; exit 1; }
	grep '^floorplan:' $(PNR_DIR)/floorplan.log
	grep -E '^\[WARNING (STA|ORD|PDN|PPL|TAP)' $(PNR_DIR)/floorplan.log | sort | uniq -c || true

$(PNR_DIR)/dp_bam.place.odb: $(PNR_DIR)/dp_bam.floorplan.odb $(PLACE_SCRIPTS)
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/place.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/place.log || { rm -f $@; exit 1; }
	grep '^place:' $(PNR_DIR)/place.log
	grep -E '^\[WARNING (STA|ORD|RSZ|DPL)' $(PNR_DIR)/place.log | sort | uniq -c || true
	cat $(PNR_DIR)/reports/place_units.rpt

$(PNR_DIR)/dp_bam.floorplan.def $(PNR_DIR)/dp_bam.floorplan.v: $(PNR_DIR)/dp_bam.floorplan.odb ;
$(PNR_DIR)/dp_bam.place.def: $(PNR_DIR)/dp_bam.place.odb ;
