# ----------------------------------------------------------------------------
# fast.mk   the 1.2 GHz grade: synthesis, layout, views and proofs
# ----------------------------------------------------------------------------

FAST_DIR       ?= build/fast
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_PNR_DIR   := $(FAST_DIR)/pnr
FAST_VIEWS_DIR := $(FAST_DIR)/views
FAST_SDC       := constraints/fast/func.sdc
FAST_SDC_PARTS  = $(FAST_SDC) constraints/fast/shift.sdc constraints/func.sdc constraints/common.sdc constraints/shift.sdc
FAST_RTL_FILES  = $(addprefix $(FAST_DIR)/tree/,$(RTL_FILES))

# This file is read before the layout and views includes, whose defaults are
# repeated here.
PNR_DIR        ?= build/pnr
VIEWS_DIR      ?= build/views

# The block's routed layout and abstract, whose pins the grade keeps
# (specification 19.7)
BLOCK_PNR_DIR   := build/pnr
BLOCK_VIEWS_DIR := build/views
FAST_ABSTRACT   := build/abstract/dp_bam.lef

# The layout flow of release 1.0 with the grade's netlist, constraints and
# settings (flow/grade_fast.tcl)
FAST_PNR_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) PNR_NETLIST=$(FAST_SYNTH_DIR)/dp_bam.synth.v \
                PNR_SDC=$(FAST_SDC) PNR_SDC_PARTS="$(FAST_SDC_PARTS)" PNR_GRADE=fast PNR_ABSTRACT=$(FAST_ABSTRACT) \
                -o $(FAST_ABSTRACT)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-gds fast-equiv fast-abstract

fast-synth: $(FAST_SYNTH_DIR)/dp_bam.synth.v
fast-floorplan: $(FAST_PNR_DIR)/dp_bam.floorplan.odb
fast-place: $(FAST_PNR_DIR)/dp_bam.place.odb
fast-cts: $(FAST_PNR_DIR)/dp_bam.cts.odb
fast-route: $(FAST_PNR_DIR)/dp_bam.final.odb
fast-gds: $(FAST_PNR_DIR)/dp_bam.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(FAST_SYNTH_DIR)))
$(FAST_SYNTH_DIR)/dp_bam.synth.v: $(FAST_DIR)/design.json tools/synth.tcl $(FAST_SDC_PARTS)
	rm -rf $(FAST_SYNTH_DIR)/stages && mkdir -p $(FAST_SYNTH_DIR)
	SYNTH_SDC=$(FAST_SDC) gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(SYNTH_PARAMETERS) $(FAST_RTL_FILES) \
	    > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(FAST_SYNTH_DIR)/synth.log || true
	cat $(FAST_SYNTH_DIR)/reports/summary.txt
endif

# ----------------------------------------------------------------------------
# Layout, stage by stage, each stage writing its database
# ----------------------------------------------------------------------------

# A copy of the block's abstract, written from its routed layout alone. The
# views include names the layout so that it never starts the flow, so the
# routed layout is made here first.
$(FAST_ABSTRACT): $(BLOCK_PNR_DIR)/dp_bam.final.odb
	$(MAKE) --no-print-directory VIEWS_DIR=$(BLOCK_VIEWS_DIR) PNR_DIR=$(BLOCK_PNR_DIR) \
	  -o $(BLOCK_PNR_DIR)/dp_bam.final.odb $(BLOCK_VIEWS_DIR)/dp_bam.lef
	mkdir -p $(dir $@)
	cp $(BLOCK_VIEWS_DIR)/dp_bam.lef $@

ifneq ($(abspath $(PNR_DIR)),$(abspath $(FAST_PNR_DIR)))
$(FAST_PNR_DIR)/dp_bam.floorplan.odb: $(FAST_SYNTH_DIR)/dp_bam.synth.v $(FAST_ABSTRACT) $(FAST_SDC_PARTS) $(wildcard flow/*.tcl)
	$(FAST_PNR_MAKE) $@

$(FAST_PNR_DIR)/dp_bam.place.odb: $(FAST_PNR_DIR)/dp_bam.floorplan.odb $(wildcard flow/*.tcl)
	$(FAST_PNR_MAKE) $@

$(FAST_PNR_DIR)/dp_bam.cts.odb: $(FAST_PNR_DIR)/dp_bam.place.odb $(FAST_SDC_PARTS) $(wildcard flow/*.tcl)
	$(FAST_PNR_MAKE) $@

$(FAST_PNR_DIR)/dp_bam.final.odb: $(FAST_PNR_DIR)/dp_bam.cts.odb $(FAST_SDC_PARTS) $(wildcard flow/*.tcl)
	$(FAST_PNR_MAKE) $@

$(FAST_PNR_DIR)/dp_bam.gds: $(FAST_PNR_DIR)/dp_bam.final.odb flow/gds.py
	klayout -zz -rd def_file=$(FAST_PNR_DIR)/dp_bam.final.def -rd gds_file=$@ -r flow/gds.py \
	  || { rm -f $@; exit 1; }

$(FAST_PNR_DIR)/dp_bam.place.def $(FAST_PNR_DIR)/dp_bam.place.v: $(FAST_PNR_DIR)/dp_bam.place.odb ;
$(FAST_PNR_DIR)/dp_bam.floorplan.def: $(FAST_PNR_DIR)/dp_bam.floorplan.odb ;
$(FAST_PNR_DIR)/dp_bam.final.def $(FAST_PNR_DIR)/dp_bam.final.v: $(FAST_PNR_DIR)/dp_bam.final.odb ;
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The grade's RTL against its synthesis, and that netlist against the scan
# netlist of placement and against the routed netlist, register by register.
# FAST_EQUIV_NETLISTS names the layout netlists proved (CI stops at the scan
# netlist).
FAST_EQUIV_NETLISTS ?= place final
FAST_EQUIV_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(FAST_RTL_FILES)" SYNTH_DIR=$(FAST_SYNTH_DIR) \
                  EQUIV_SYNTH_NETLIST=$(FAST_SYNTH_DIR)/dp_bam.synth.v -o $(FAST_SYNTH_DIR)/dp_bam.synth.v

fast-equiv: $(FAST_SYNTH_DIR)/dp_bam.synth.v $(FAST_EQUIV_NETLISTS:%=$(FAST_PNR_DIR)/dp_bam.%.v)
	$(FAST_EQUIV_MAKE) EQUIV_DIR=$(FAST_DIR)/equiv EQUIV_NETLIST=$(FAST_SYNTH_DIR)/dp_bam.synth.v equiv-synth
	@for netlist in $(FAST_EQUIV_NETLISTS); do \
	  echo "== $$netlist netlist"; \
	  $(FAST_EQUIV_MAKE) EQUIV_DIR=$(FAST_DIR)/equiv_$$netlist EQUIV_NETLIST=$(FAST_PNR_DIR)/dp_bam.$$netlist.v \
	    -o $(FAST_PNR_DIR)/dp_bam.$$netlist.v -o equiv-synth equiv-layout || exit 1; \
	done
