# ----------------------------------------------------------------------------
# views.mk   hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR     ?= build/views
VIEW_THREADS  ?= 4
VIEW_CORNERS  ?= SS FF TT
VIEW_MODES    ?= func shift

# Constraints by mode of the grade whose views are written, and a grade
# whose layout settings the views read (one with macros of its own)
CONSTRAINTS_DIR ?= constraints
VIEW_GRADE      ?=

# The layout is named by its absolute path, which no rule of the layout flow
# matches, so the views follow a newer layout but never start that flow. Run
# them after 'make route gds'.
VIEW_LAYOUT    = $(abspath $(PNR_DIR))/dp_bam.final.odb
VIEW_GDS       = $(abspath $(PNR_DIR))/dp_bam.gds
VIEW_SCRIPTS   = flow/views.tcl flow/settings.tcl
VIEW_ENV       = RESULTS_DIR=$(abspath $(PNR_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
                 NUM_CORES=$(VIEW_THREADS) CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
                 $(if $(VIEW_GRADE),FLOW_GRADE=$(VIEW_GRADE))

VIEW_FILES = $(VIEWS_DIR)/dp_bam.gds \
             $(VIEWS_DIR)/dp_bam.lef \
             $(VIEWS_DIR)/dp_bam.v \
             $(VIEW_CORNERS:%=$(VIEWS_DIR)/dp_bam_%.lib) \
             $(VIEW_CORNERS:%=$(VIEWS_DIR)/dp_bam_%.spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/dp_bam_$(mode)_%.sdc)) \
             $(VIEW_CORNERS:%=$(VIEWS_DIR)/dp_bam_clock_%.rpt)

.PHONY: views

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# $(call view_session,SETTINGS,LOG,TARGETS): one router session on flow/views.tcl
define view_session
mkdir -p $(VIEWS_DIR)/logs
$(1) $(VIEW_ENV) $(PNR) -no_init -exit -threads $(VIEW_THREADS) -log $(2) flow/views.tcl > /dev/null \
  || { tail -20 $(2); rm -f $(3); exit 1; }
! grep -E $(PNR_UNMATCHED) $(2) || { rm -f $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Parasitics and timing model of each corner
# ----------------------------------------------------------------------------

# The slow session also writes the abstract and the netlist.
$(VIEWS_DIR)/dp_bam_%.lib $(VIEWS_DIR)/dp_bam_%.spef: $(VIEW_LAYOUT) $(VIEW_SCRIPTS) $(PNR_SDC_PARTS)
	$(call view_session,VIEW_CORNER=$*,$(VIEWS_DIR)/logs/views_$*.log,$(VIEWS_DIR)/dp_bam_$*.lib $(VIEWS_DIR)/dp_bam_$*.spef)

$(VIEWS_DIR)/dp_bam.lef $(VIEWS_DIR)/dp_bam.v: $(VIEWS_DIR)/dp_bam_SS.lib ;

# ----------------------------------------------------------------------------
# Constraints of each mode and corner
# ----------------------------------------------------------------------------

STA_UNMATCHED = '^(Warning [0-9]+: .*(not found|does nothing)|Error)'

# $(call view_sdc_rule,CORNER): dp_bam_MODE_CORNER.sdc, read by OpenSTA on the
# handed-off netlist with that corner's libraries and parasitics, as a top
# level reads it. The router's session clocks registers behind a clock gate
# held open by scan_en, which OpenSTA does not, and its shift SDC referred the
# scan ports to such a register.
define view_sdc_rule
$(VIEWS_DIR)/dp_bam_%_$(1).sdc: $(CONSTRAINTS_DIR)/%.sdc constraints/%.sdc constraints/common.sdc $(VIEWS_DIR)/dp_bam.v $(VIEWS_DIR)/dp_bam_$(1).spef flow/views_sdc.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$$* VIEW_CORNER=$(1) $(VIEW_ENV) sta -no_init -no_splash -exit -threads $(VIEW_THREADS) \
	  flow/views_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$$*_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_$$*_$(1).log; rm -f $$@; exit 1; }
	! grep -E $(STA_UNMATCHED) $(VIEWS_DIR)/logs/sdc_$$*_$(1).log || { rm -f $$@; exit 1; }
	test -s $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(corner))))

# ----------------------------------------------------------------------------
# Layout and clock report
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/dp_bam.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

CLOCK_REPORT_INPUTS = $(VIEW_LAYOUT) scripts/clock_report.tcl flow/settings.tcl \
                      $(PNR_SDC_PARTS) constraints/shift.sdc

# The report's own target would otherwise rebuild an outdated layout first.
$(VIEWS_DIR)/dp_bam_clock_SS.rpt: $(CLOCK_REPORT_INPUTS)
	mkdir -p $(VIEWS_DIR)
	$(MAKE) --no-print-directory -o $(PNR_DIR)/dp_bam.final.odb clock-report
	cp $(PNR_DIR)/reports/clock.rpt $@

# The fast and typical reports read the wires extracted for the slow one and
# judge no target.
$(VIEWS_DIR)/dp_bam_clock_%.rpt: $(VIEWS_DIR)/dp_bam_clock_SS.rpt $(CLOCK_REPORT_INPUTS)
	mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/dp_bam.final.def CLOCK_REPORT=$@ CLOCK_CORNER=$* \
	  CLOCK_SPEF=$(PNR_DIR)/reports/clock.spef NUM_CORES=$(VIEW_THREADS) CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
	  $(if $(VIEW_GRADE),FLOW_GRADE=$(VIEW_GRADE)) \
	  openroad -no_init -exit -threads $(VIEW_THREADS) -log $(VIEWS_DIR)/logs/clock_$*.log \
	  scripts/clock_report.tcl > /dev/null \
	  || { cat $@ 2>/dev/null; tail -5 $(VIEWS_DIR)/logs/clock_$*.log; rm -f $@; exit 1; }
