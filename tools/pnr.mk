# ----------------------------------------------------------------------------
# pnr.mk   layout runs from floorplan to GDS
# ----------------------------------------------------------------------------

PNR           ?= laypnr
PNR_THREADS   ?= $(or $(THREADS),8)
PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= build/synth/dp_bam.synth.v
PNR_SDC       ?= constraints/func.sdc
PNR_SDC_PARTS ?= $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))common.sdc)

# A grade of the design (flow/grade_NAME.tcl) and the abstract whose pins it
# keeps; release 1.0 sets neither.
PNR_GRADE     ?=
PNR_ABSTRACT  ?=
GRADE_SCRIPTS  = $(if $(PNR_GRADE),flow/grade_$(PNR_GRADE).tcl) $(if $(PNR_ABSTRACT),flow/pins_abstract.tcl $(PNR_ABSTRACT))

PNR_ENV = SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
          SDC_FILE=$(abspath $(PNR_SDC)) \
          RESULTS_DIR=$(abspath $(PNR_DIR)) \
          REPORTS_DIR=$(abspath $(PNR_DIR))/reports \
          NUM_CORES=$(PNR_THREADS) \
          $(if $(PNR_GRADE),FLOW_GRADE=$(PNR_GRADE)) \
          $(if $(PNR_ABSTRACT),PIN_ABSTRACT=$(abspath $(PNR_ABSTRACT)))

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl \
                    flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/settings.tcl flow/guides.tcl flow/place.tcl flow/scan_stitch.tcl \
                    flow/place_reports.tcl
CTS_SCRIPTS       = flow/settings.tcl flow/scenes.tcl flow/cts.tcl
ROUTE_SCRIPTS     = flow/settings.tcl flow/scenes.tcl flow/route.tcl

# A constraint that matches nothing is only a warning of the timer: it fails
# the run here.
PNR_UNMATCHED = '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

.PHONY: floorplan place cts route gds clock-report slvt-share

floorplan: $(PNR_DIR)/dp_bam.floorplan.odb
place: $(PNR_DIR)/dp_bam.place.odb
cts: $(PNR_DIR)/dp_bam.cts.odb
route: $(PNR_DIR)/dp_bam.final.odb
gds: $(PNR_DIR)/dp_bam.gds

$(PNR_DIR)/dp_bam.floorplan.odb: $(PNR_NETLIST) $(PNR_SDC_PARTS) $(FLOORPLAN_SCRIPTS) $(GRADE_SCRIPTS)
	mkdir -p $(PNR_DIR)/reports
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/floorplan.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/floorplan.log || { rm -f $@; exit 1; }
	grep '^floorplan:' $(PNR_DIR)/floorplan.log
	grep -E '^\[WARNING (STA|ORD|PDN|PPL|TAP)' $(PNR_DIR)/floorplan.log | sort | uniq -c || true

$(PNR_DIR)/dp_bam.place.odb: $(PNR_DIR)/dp_bam.floorplan.odb $(PLACE_SCRIPTS) $(GRADE_SCRIPTS)
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/place.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/place.log || { rm -f $@; exit 1; }
	grep '^place:' $(PNR_DIR)/place.log
	grep -E '^\[WARNING (STA|ORD|RSZ|DPL)' $(PNR_DIR)/place.log | sort | uniq -c || true
	cat $(PNR_DIR)/reports/place_units.rpt

$(PNR_DIR)/dp_bam.floorplan.def $(PNR_DIR)/dp_bam.floorplan.v: $(PNR_DIR)/dp_bam.floorplan.odb ;
$(PNR_DIR)/dp_bam.place.def: $(PNR_DIR)/dp_bam.place.odb ;

$(PNR_DIR)/dp_bam.cts.odb: $(PNR_DIR)/dp_bam.place.odb $(PNR_SDC_PARTS) $(CTS_SCRIPTS) $(GRADE_SCRIPTS)
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/cts.log flow/cts.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/cts.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/cts.log || { rm -f $@; exit 1; }
	grep '^cts:' $(PNR_DIR)/cts.log
	cat $(PNR_DIR)/reports/cts_balance.rpt $(PNR_DIR)/reports/cts_timing.rpt

$(PNR_DIR)/dp_bam.final.odb: $(PNR_DIR)/dp_bam.cts.odb $(PNR_SDC_PARTS) $(ROUTE_SCRIPTS) $(GRADE_SCRIPTS)
	$(PNR_ENV) $(PNR) -no_init -exit -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/route.log flow/route.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/route.log; rm -f $@; exit 1; }
	! grep -E $(PNR_UNMATCHED) $(PNR_DIR)/route.log || { rm -f $@; exit 1; }
	grep '^route' $(PNR_DIR)/route.log
	cat $(PNR_DIR)/reports/route_timing.rpt

$(PNR_DIR)/dp_bam.gds: $(PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -r flow/gds.py \
	  || { rm -f $@; exit 1; }

# The clock report runs on the extraction and timer that sign-off uses, the
# ones its targets are judged on.
# This is the slow corner, the one judged, and it leaves its extracted wires
# in reports/clock.spef for the reports of the other corners.
clock-report: $(PNR_DIR)/dp_bam.final.odb
	LAYOUT_DEF=$(PNR_DIR)/dp_bam.final.def CLOCK_REPORT=$(PNR_DIR)/reports/clock.rpt \
	  CLOCK_CORNER=SS NUM_CORES=$(PNR_THREADS) CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
	  $(if $(VIEW_GRADE),FLOW_GRADE=$(VIEW_GRADE)) \
	  openroad -no_init -exit -threads $(PNR_THREADS) -log $(PNR_DIR)/clock_report.log \
	  scripts/clock_report.tcl > /dev/null \
	  || { cat $(PNR_DIR)/reports/clock.rpt 2>/dev/null; tail -5 $(PNR_DIR)/clock_report.log; exit 1; }
	cat $(PNR_DIR)/reports/clock.rpt

slvt-share: $(PNR_DIR)/dp_bam.final.odb
	$(PYTHON) scripts/slvt_share.py $(PNR_DIR)/dp_bam.final.def --report $(PNR_DIR)/reports/slvt_share.rpt

$(PNR_DIR)/dp_bam.cts.def $(PNR_DIR)/dp_bam.cts.v: $(PNR_DIR)/dp_bam.cts.odb ;
$(PNR_DIR)/dp_bam.route.odb $(PNR_DIR)/dp_bam.route.def: $(PNR_DIR)/dp_bam.final.odb ;
$(PNR_DIR)/dp_bam.final.def $(PNR_DIR)/dp_bam.final.v: $(PNR_DIR)/dp_bam.final.odb ;
