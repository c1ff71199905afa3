# ----------------------------------------------------------------------------
# wide.mk   the wide-memory derivative: synthesis, layout and proofs
# ----------------------------------------------------------------------------

WIDE_DIR       ?= build/wide
WIDE_SYNTH_DIR := $(WIDE_DIR)/synth
WIDE_PNR_DIR   := $(WIDE_DIR)/pnr
WIDE_VIEWS_DIR := $(WIDE_DIR)/views
WIDE_MACRO     := fakeram_256x128
WIDE_SDC       := constraints/func.sdc
WIDE_SDC_PARTS  = $(WIDE_SDC) constraints/common.sdc constraints/shift.sdc
WIDE_RTL_FILES  = $(addprefix $(WIDE_DIR)/tree/,$(subst bam_sram_256x64,bam_sram_256x128,$(RTL_FILES)))

# The block's abstract, whose pins the derivative keeps; fast.mk builds it.
WIDE_ABSTRACT  := $(FAST_ABSTRACT)

# The layout flow of release 1.0 with the derivative's netlist and settings
# (flow/grade_wide.tcl)
WIDE_PNR_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(WIDE_PNR_DIR) PNR_NETLIST=$(WIDE_SYNTH_DIR)/dp_bam.synth.v \
                PNR_SDC=$(WIDE_SDC) PNR_SDC_PARTS="$(WIDE_SDC_PARTS)" PNR_GRADE=wide PNR_ABSTRACT=$(WIDE_ABSTRACT) \
                -o $(WIDE_ABSTRACT)

.PHONY: wide-synth wide-floorplan wide-place wide-cts wide-route wide-gds wide-equiv

wide-synth: $(WIDE_SYNTH_DIR)/dp_bam.synth.v
wide-floorplan: $(WIDE_PNR_DIR)/dp_bam.floorplan.odb
wide-place: $(WIDE_PNR_DIR)/dp_bam.place.odb
wide-cts: $(WIDE_PNR_DIR)/dp_bam.cts.odb
wide-route: $(WIDE_PNR_DIR)/dp_bam.final.odb
wide-gds: $(WIDE_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(WIDE_SYNTH_DIR)))
$(WIDE_SYNTH_DIR)/dp_bam.synth.v: $(WIDE_DIR)/design.json tools/synth.tcl $(WIDE_SDC_PARTS)
	rm -rf $(WIDE_SYNTH_DIR)/stages && mkdir -p $(WIDE_SYNTH_DIR)
	SYNTH_MACRO=$(WIDE_MACRO) gatesyn tools/synth.tcl $(WIDE_SYNTH_DIR) $(SYNTH_PARAMETERS) $(WIDE_RTL_FILES) \
	    > $(WIDE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(WIDE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(WIDE_SYNTH_DIR)/synth.log || true
	cat $(WIDE_SYNTH_DIR)/reports/summary.txt
endif

# ----------------------------------------------------------------------------
# Layout, stage by stage, each stage writing its database
# ----------------------------------------------------------------------------

ifneq ($(abspath $(PNR_DIR)),$(abspath $(WIDE_PNR_DIR)))
$(WIDE_PNR_DIR)/dp_bam.floorplan.odb: $(WIDE_SYNTH_DIR)/dp_bam.synth.v $(WIDE_ABSTRACT) $(WIDE_SDC_PARTS) $(wildcard flow/*.tcl)
	$(WIDE_PNR_MAKE) $@

$(WIDE_PNR_DIR)/dp_bam.place.odb: $(WIDE_PNR_DIR)/dp_bam.floorplan.odb $(wildcard flow/*.tcl)
	$(WIDE_PNR_MAKE) $@

$(WIDE_PNR_DIR)/dp_bam.cts.odb: $(WIDE_PNR_DIR)/dp_bam.place.odb $(WIDE_SDC_PARTS) $(wildcard flow/*.tcl)
	$(WIDE_PNR_MAKE) $@

$(WIDE_PNR_DIR)/dp_bam.final.odb: $(WIDE_PNR_DIR)/dp_bam.cts.odb $(WIDE_SDC_PARTS) $(wildcard flow/*.tcl)
	$(WIDE_PNR_MAKE) $@

$(WIDE_PNR_DIR)/dp_bam.gds: $(WIDE_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(WIDE_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -rd macro_lef=$(WIDE_MACRO).lef \
	  -r flow/gds.py || { rm -f $@; exit 1; }

$(WIDE_PNR_DIR)/dp_bam.place.def $(WIDE_PNR_DIR)/dp_bam.place.v: $(WIDE_PNR_DIR)/dp_bam.place.odb ;
$(WIDE_PNR_DIR)/dp_bam.floorplan.def: $(WIDE_PNR_DIR)/dp_bam.floorplan.odb ;
$(WIDE_PNR_DIR)/dp_bam.final.def $(WIDE_PNR_DIR)/dp_bam.final.v: $(WIDE_PNR_DIR)/dp_bam.final.odb ;
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The derivative's RTL against its synthesis, and that netlist against the
# scan netlist of placement and against the routed netlist, register by
# register. WIDE_EQUIV_NETLISTS names the layout netlists proved (CI stops
# at the scan netlist).
WIDE_EQUIV_NETLISTS ?= place final
WIDE_EQUIV_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(WIDE_RTL_FILES)" SYNTH_DIR=$(WIDE_SYNTH_DIR) \
                  EQUIV_SYNTH_NETLIST=$(WIDE_SYNTH_DIR)/dp_bam.synth.v EQUIV_MACRO=$(WIDE_MACRO) \
                  -o $(WIDE_SYNTH_DIR)/dp_bam.synth.v

wide-equiv: $(WIDE_SYNTH_DIR)/dp_bam.synth.v $(WIDE_EQUIV_NETLISTS:%=$(WIDE_PNR_DIR)/dp_bam.%.v)
	$(WIDE_EQUIV_MAKE) EQUIV_DIR=$(WIDE_DIR)/equiv EQUIV_NETLIST=$(WIDE_SYNTH_DIR)/dp_bam.synth.v equiv-synth
	@for netlist in $(WIDE_EQUIV_NETLISTS); do \
	  echo "== $$netlist netlist"; \
	  $(WIDE_EQUIV_MAKE) EQUIV_DIR=$(WIDE_DIR)/equiv_$$netlist EQUIV_NETLIST=$(WIDE_PNR_DIR)/dp_bam.$$netlist.v \
	    -o $(WIDE_PNR_DIR)/dp_bam.$$netlist.v -o equiv-synth equiv-layout || exit 1; \
	done
