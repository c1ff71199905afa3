# ----------------------------------------------------------------------------
# compact.mk   the compact derivative: synthesis, layout and proofs
# ----------------------------------------------------------------------------

COMPACT_DIR       ?= build/compact
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_PNR_DIR   := $(COMPACT_DIR)/pnr
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views
COMPACT_MACRO     := fakeram_256x128
COMPACT_SDC       := constraints/func.sdc
COMPACT_SDC_PARTS  = $(COMPACT_SDC) constraints/common.sdc constraints/shift.sdc
COMPACT_RTL_FILES  = $(addprefix $(COMPACT_DIR)/tree/,$(subst bam_sram_256x64,bam_sram_256x128,$(RTL_FILES)))

# Release 1.6's abstract, whose pins the derivative scales to its edges; the
# Makefile builds it from release 1.6's routed layout.
COMPACT_ABSTRACT  := build/wide/views/dp_bam.lef

# The layout flow of release 1.0 with the derivative's netlist and settings
# (flow/grade_compact.tcl)
COMPACT_PNR_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) \
                   PNR_NETLIST=$(COMPACT_SYNTH_DIR)/dp_bam.synth.v PNR_SDC=$(COMPACT_SDC) \
                   PNR_SDC_PARTS="$(COMPACT_SDC_PARTS)" PNR_GRADE=compact PNR_ABSTRACT=$(COMPACT_ABSTRACT) \
                   -o $(COMPACT_ABSTRACT)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-gds compact-equiv

compact-synth: $(COMPACT_SYNTH_DIR)/dp_bam.synth.v
compact-floorplan: $(COMPACT_PNR_DIR)/dp_bam.floorplan.odb
compact-place: $(COMPACT_PNR_DIR)/dp_bam.place.odb
compact-cts: $(COMPACT_PNR_DIR)/dp_bam.cts.odb
compact-route: $(COMPACT_PNR_DIR)/dp_bam.final.odb
compact-gds: $(COMPACT_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(COMPACT_SYNTH_DIR)))
$(COMPACT_SYNTH_DIR)/dp_bam.synth.v: $(COMPACT_DIR)/design.json tools/synth.tcl $(COMPACT_SDC_PARTS)
	rm -rf $(COMPACT_SYNTH_DIR)/stages && mkdir -p $(COMPACT_SYNTH_DIR)
	SYNTH_MACRO=$(COMPACT_MACRO) gatesyn tools/synth.tcl $(COMPACT_SYNTH_DIR) $(SYNTH_PARAMETERS) $(COMPACT_RTL_FILES) \
	    > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(COMPACT_SYNTH_DIR)/synth.log || true
	cat $(COMPACT_SYNTH_DIR)/reports/summary.txt
endif

# ----------------------------------------------------------------------------
# Layout, stage by stage, each stage writing its database
# ----------------------------------------------------------------------------

ifneq ($(abspath $(PNR_DIR)),$(abspath $(COMPACT_PNR_DIR)))
$(COMPACT_PNR_DIR)/dp_bam.floorplan.odb: $(COMPACT_SYNTH_DIR)/dp_bam.synth.v $(COMPACT_ABSTRACT) $(COMPACT_SDC_PARTS) $(wildcard flow/*.tcl)
	$(COMPACT_PNR_MAKE) $@

$(COMPACT_PNR_DIR)/dp_bam.place.odb: $(COMPACT_PNR_DIR)/dp_bam.floorplan.odb $(wildcard flow/*.tcl)
	$(COMPACT_PNR_MAKE) $@

$(COMPACT_PNR_DIR)/dp_bam.cts.odb: $(COMPACT_PNR_DIR)/dp_bam.place.odb $(COMPACT_SDC_PARTS) $(wildcard flow/*.tcl)
	$(COMPACT_PNR_MAKE) $@

$(COMPACT_PNR_DIR)/dp_bam.final.odb: $(COMPACT_PNR_DIR)/dp_bam.cts.odb $(COMPACT_SDC_PARTS) $(wildcard flow/*.tcl)
	$(COMPACT_PNR_MAKE) $@

$(COMPACT_PNR_DIR)/dp_bam.gds: $(COMPACT_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(COMPACT_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -rd macro_lef=$(COMPACT_MACRO).lef \
	  -r flow/gds.py || { rm -f $@; exit 1; }

$(COMPACT_PNR_DIR)/dp_bam.place.def $(COMPACT_PNR_DIR)/dp_bam.place.v: $(COMPACT_PNR_DIR)/dp_bam.place.odb ;
$(COMPACT_PNR_DIR)/dp_bam.floorplan.def: $(COMPACT_PNR_DIR)/dp_bam.floorplan.odb ;
$(COMPACT_PNR_DIR)/dp_bam.final.def $(COMPACT_PNR_DIR)/dp_bam.final.v: $(COMPACT_PNR_DIR)/dp_bam.final.odb ;
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The derivative's RTL against its synthesis, and that netlist against the
# scan netlist of placement and against the routed netlist, register by
# register. COMPACT_EQUIV_NETLISTS names the layout netlists proved (CI stops
# at the scan netlist).
COMPACT_EQUIV_NETLISTS ?= place final
COMPACT_EQUIV_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(COMPACT_RTL_FILES)" SYNTH_DIR=$(COMPACT_SYNTH_DIR) \
                     EQUIV_SYNTH_NETLIST=$(COMPACT_SYNTH_DIR)/dp_bam.synth.v EQUIV_MACRO=$(COMPACT_MACRO) \
                     -o $(COMPACT_SYNTH_DIR)/dp_bam.synth.v

compact-equiv: $(COMPACT_SYNTH_DIR)/dp_bam.synth.v $(COMPACT_EQUIV_NETLISTS:%=$(COMPACT_PNR_DIR)/dp_bam.%.v)
	$(COMPACT_EQUIV_MAKE) EQUIV_DIR=$(COMPACT_DIR)/equiv EQUIV_NETLIST=$(COMPACT_SYNTH_DIR)/dp_bam.synth.v equiv-synth
	@for netlist in $(COMPACT_EQUIV_NETLISTS); do \
	  echo "== $$netlist netlist"; \
	  $(COMPACT_EQUIV_MAKE) EQUIV_DIR=$(COMPACT_DIR)/equiv_$$netlist EQUIV_NETLIST=$(COMPACT_PNR_DIR)/dp_bam.$$netlist.v \
	    -o $(COMPACT_PNR_DIR)/dp_bam.$$netlist.v -o equiv-synth equiv-layout || exit 1; \
	done
