# ----------------------------------------------------------------------------
# Makefile   build, check and sign off dp_bam
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/dp_bam.toml
DEPTH   ?= 32
THREADS ?= 8
# Cores of each early sign-off run, which CI runs four at a time
EARLY_JOBS ?= 4

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint model model-test bench early check-floorplan ci signoff block-signoff \
        check-views picture regions timing-classes layout-digest fast-tree fast-bench path-budget fast-place-report \
        fast-signoff fast-views fast-picture fast-abstract fast-models fast-early \
        wide-tree wide-bench wide-signoff wide-views wide-picture wide-abstract wide-models wide-early \
        wide-place-report wide-check-floorplan compact-tree compact-bench compact-signoff compact-views \
        compact-picture compact-abstract compact-pin-list compact-models compact-check-floorplan compact-early compact-place-report \
        unit-areas clean

# The hand-off of the block, the 1.2 GHz grade and both derivatives: routed
# layout, abstract, timing views, parasitics, netlist, constraints and clock
# reports.
all: views fast-views wide-views compact-views

# The ECO stages of releases 1.1 and 1.3 (tools/eco.mk, tools/bank.mk) run at
# commit 51193ab and are not part of the build.
include $(filter-out tools/eco.mk tools/bank.mk,$(wildcard tools/*.mk))

# ----------------------------------------------------------------------------
# RTL and models
# ----------------------------------------------------------------------------

CELL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module dp_bam scripts/lint.vlt $(RTL_FILES) tb/fakeram_256x64.sv $(CELL_MODEL)

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

# Murphi models of the credit loop, run outside CI (Debian package rumur)
MODELS = credit_messages credit_pipeline

model: $(MODELS:%=build/model/%.log)

build/model/%.log: model/murphi/%.m
	mkdir -p build/model
	rumur --threads 4 --deadlock-detection off $< --output build/model/$*.c
	cc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	timeout 300 build/model/$* > $@.part || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	tail -4 $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(PNR_DIR)/dp_bam.place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/dp_bam.place.def -j $(EARLY_JOBS) --out build/signoff_early

check-floorplan: $(PNR_DIR)/dp_bam.place.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/dp_bam.place.def

# The whole sign-off from committed files: the block, the 1.2 GHz grade and
# both derivatives from synthesis to GDS, each with its hand-off views, the
# sign-off command and the project's own checks of the targets that the
# command does not measure. Every step runs, and the target fails if any
# failed.
SIGNOFF_FLAGS     ?= --record
SIGNOFF_OUT       ?= build/signoff/dp_bam

signoff:
	@status=0; \
	echo "== block"; \
	$(MAKE) --no-print-directory block-signoff || status=1; \
	echo "== 1.2 GHz grade"; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	echo "== wide-memory derivative"; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	echo "== compact derivative"; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	exit $$status

# The block and its checks
block-signoff: gds synth
	@status=0; \
	for step in views clock-report slvt-share check-floorplan credit-latency four-state; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step FAILED"; status=1; }; \
	done; \
	echo "== credit latency on the routed netlist"; \
	$(MAKE) --no-print-directory credit-latency-netlist CREDIT_NETLIST=$(PNR_DIR)/dp_bam.final.v CREDIT_PERIOD_NS=1.0 \
	  || { echo "== credit-latency-netlist FAILED"; status=1; }; \
	echo "== equivalence of the routed netlist"; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/dp_bam.final.v \
	  || { echo "== equiv FAILED"; status=1; }; \
	echo "== scan-shift on the routed netlist"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_DIR)/dp_bam.final.v CHECKS_DIR=build/checks/final \
	  || { echo "== scan-shift FAILED"; status=1; }; \
	echo "== sign-off"; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== check-views"; \
	$(MAKE) --no-print-directory check-views || { echo "== check-views FAILED"; status=1; }; \
	exit $$status

# Hand-off views read back as chip integration would, after the sign-off run,
# whose figures are printed beside the views' own for information
VIEWS_CHECK_DIR ?= build/views_check
CHECK_VIEWS_OPTIONS ?=

check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --signoff $(SIGNOFF_OUT) \
	  --work $(VIEWS_CHECK_DIR) --jobs $(VIEW_THREADS) --constraints $(CONSTRAINTS_DIR) $(CHECK_VIEWS_OPTIONS)

# Small picture of the routed layout for the README, reduced to 64 colours.
# It is committed with this target as its generator.
picture: $(PNR_DIR)/dp_bam.final.def
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=build/picture/dp_bam_route.png \
	  openroad -no_init -exit -threads 2 -log build/picture/picture.log scripts/layout_picture.tcl > /dev/null
	convert build/picture/dp_bam_route.png -colors 64 PNG8:doc/img/dp_bam_route.png
	ls -l doc/img/dp_bam_route.png

# Checksums of the routed DEF and GDS of the block, the grade and both
# derivatives, to show that a change outside the layout
# leaves the layouts byte-equal. The GDS digest is also given with its write
# dates zeroed. The layouts are not
# prerequisites, so that the target never starts the layout flow.
LAYOUT_DIGEST_FILES = $(PNR_DIR)/dp_bam.final.def $(PNR_DIR)/dp_bam.gds \
                      $(FAST_PNR_DIR)/dp_bam.final.def $(FAST_PNR_DIR)/dp_bam.gds \
                      $(WIDE_PNR_DIR)/dp_bam.final.def $(WIDE_PNR_DIR)/dp_bam.gds \
                      $(COMPACT_PNR_DIR)/dp_bam.final.def $(COMPACT_PNR_DIR)/dp_bam.gds

layout-digest:
	set -o pipefail; $(PYTHON) scripts/layout_digest.py $(LAYOUT_DIGEST_FILES) | tee build/layout_digest.txt

# ----------------------------------------------------------------------------
# 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade builds the block's RTL, in a copy of its own, with core_clk at
# 0.833 ns.
FAST_DIR    ?= build/fast
FAST_CONFIG := signoff/dp_bam_fast.toml
FAST_TREE   := $(FAST_DIR)/tree
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_PERIOD := 0.833

fast-tree: $(FAST_DESIGN)

$(FAST_DESIGN): constraints/fast/func.sdc design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(FAST_TREE) && mkdir -p $(FAST_TREE)
	cp -r rtl tb design.json $(FAST_TREE)/
	$(PYTHON) scripts/eco_design.py $(FAST_TREE) --period core_clk=$(FAST_PERIOD) --sdc constraints/fast/func.sdc > $@.part
	mv $@.part $@

fast-bench: fast-tree
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff_fast_bench

# The grade's checks run on its layout, constraints and RTL, with the
# settings of the make call below. The four-state run also checks every bank
# gate's enable.
FAST_SIGNOFF_OUT ?= build/signoff/dp_bam_fast
FAST_CHECK_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) VIEWS_DIR=$(FAST_VIEWS_DIR) \
                  CONSTRAINTS_DIR=constraints/fast PNR_SDC=$(FAST_SDC) PNR_SDC_PARTS="$(FAST_SDC_PARTS)" \
                  CHECKS_DIR=$(FAST_DIR)/checks RTL_FILES="$(FAST_RTL_FILES)" \
                  FOUR_STATE_PROBES=scripts/four_state_banks.sv \
                  -o $(FAST_PNR_DIR)/dp_bam.final.odb -o $(FAST_PNR_DIR)/dp_bam.final.def \
                  -o $(FAST_PNR_DIR)/dp_bam.final.v -o $(FAST_PNR_DIR)/dp_bam.gds

# The grade from synthesis to GDS, its hand-off views, the sign-off command on
# its configuration and the project's own checks of the targets that the
# command does not measure. Every step runs, and the target fails if any
# failed.
fast-signoff: fast-gds fast-synth $(FAST_ABSTRACT)
	@status=0; \
	for step in views clock-report slvt-share credit-latency four-state; do \
	  echo "== 1.2 GHz grade $$step"; \
	  $(FAST_CHECK_MAKE) $$step || { echo "== 1.2 GHz grade $$step FAILED"; status=1; }; \
	done; \
	echo "== 1.2 GHz grade credit latency on the routed netlist"; \
	$(FAST_CHECK_MAKE) credit-latency-netlist CREDIT_NETLIST=$(FAST_PNR_DIR)/dp_bam.final.v CREDIT_PERIOD_NS=$(FAST_PERIOD) \
	  || { echo "== 1.2 GHz grade credit-latency-netlist FAILED"; status=1; }; \
	echo "== 1.2 GHz grade check-floorplan"; \
	$(PYTHON) scripts/check_floorplan.py --def $(FAST_PNR_DIR)/dp_bam.final.def \
	  --floorplan $(FAST_PNR_DIR)/dp_bam.floorplan.def --netlist $(FAST_PNR_DIR)/dp_bam.final.v \
	  --limits signoff/dp_bam_fast.limits.toml \
	  || { echo "== 1.2 GHz grade check-floorplan FAILED"; status=1; }; \
	echo "== 1.2 GHz grade pins and macros against the block"; \
	$(MAKE) --no-print-directory fast-abstract || { echo "== fast-abstract FAILED"; status=1; }; \
	echo "== 1.2 GHz grade equivalence"; \
	$(MAKE) --no-print-directory fast-equiv || { echo "== 1.2 GHz grade equiv FAILED"; status=1; }; \
	echo "== 1.2 GHz grade scan-shift on the routed netlist"; \
	$(FAST_CHECK_MAKE) scan-shift SCAN_NETLIST=$(FAST_PNR_DIR)/dp_bam.final.v CHECKS_DIR=$(FAST_DIR)/checks/final \
	  || { echo "== 1.2 GHz grade scan-shift FAILED"; status=1; }; \
	echo "== 1.2 GHz grade sign-off"; \
	signoff run $(FAST_CONFIG) -j $(THREADS) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== 1.2 GHz grade check-views"; \
	$(FAST_CHECK_MAKE) check-views SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) VIEWS_CHECK_DIR=$(FAST_DIR)/views_check \
	  || { echo "== 1.2 GHz grade check-views FAILED"; status=1; }; \
	echo "== 1.2 GHz grade port arcs against the block"; \
	$(MAKE) --no-print-directory fast-models -o $(FAST_PNR_DIR)/dp_bam.gds || { echo "== fast-models FAILED"; status=1; }; \
	exit $$status

fast-views: fast-gds
	$(FAST_CHECK_MAKE) views

# The README's picture of the grade, drawn from its routed layout
fast-picture: fast-gds
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FAST_PNR_DIR)/dp_bam.final.def LAYOUT_PNG=build/picture/dp_bam_fast_route.png \
	  openroad -no_init -exit -threads 2 -log build/picture/fast_picture.log scripts/layout_picture.tcl > /dev/null
	convert build/picture/dp_bam_fast_route.png -colors 64 PNG8:doc/img/dp_bam_fast_route.png
	ls -l doc/img/dp_bam_fast_route.png

# Every signal pin of the grade's abstract at the layer, rectangle and order
# of the block's, and every macro at its place and orientation.
fast-abstract: $(FAST_ABSTRACT)
	$(FAST_CHECK_MAKE) $(FAST_VIEWS_DIR)/dp_bam.lef
	$(PYTHON) scripts/compare_abstract.py $(FAST_ABSTRACT) $(FAST_VIEWS_DIR)/dp_bam.lef \
	  --release-def $(BLOCK_PNR_DIR)/dp_bam.final.def --grade-def $(FAST_PNR_DIR)/dp_bam.final.def

# Port arcs of the grade's SS and FF timing models against the block's,
# for the integration notes. The grade has a new tree and layout, so every
# arc may change, and the tables' index points with it: this reads the
# grade's tables at the block's points, lists the changes by kind of arc
# and fails only where a model can't be read or an arc is missing.
fast-models: fast-views views
	@set -o pipefail; status=0; \
	for corner in SS FF; do \
	  echo "== $$corner"; \
	  $(PYTHON) scripts/compare_models.py $(BLOCK_VIEWS_DIR)/dp_bam_$$corner.lib $(FAST_VIEWS_DIR)/dp_bam_$$corner.lib \
	    --list-only --top 40 | tee $(FAST_DIR)/models_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Placed grade against the early sign-off, as CI runs it
fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_PNR_DIR)/dp_bam.place.def -j $(EARLY_JOBS) --out build/signoff_fast_early

# Setup slack of the block's routed design by path class, moved to the
# grade's period, from the timing facts of its sign-off run; and its worst
# SRAM read and write paths on the same parasitics. The sign-off run is not a
# prerequisite, so that the target never starts it.
BLOCK_SIGNOFF_DIR ?= build/signoff/dp_bam

path-budget:
	mkdir -p $(FAST_DIR)
	$(PYTHON) scripts/path_budget.py $(BLOCK_SIGNOFF_DIR)/timing/func/SS/sta.tsv \
	  --from-limits signoff/dp_bam.limits.toml --to-limits signoff/dp_bam_fast.limits.toml | tee $(FAST_DIR)/path_budget.rpt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BLOCK_PNR_DIR)/dp_bam.final.def LAYOUT_SPEF=$(BLOCK_SIGNOFF_DIR)/parasitics/SS.spef \
	  openroad -no_splash -exit -threads 4 scripts/sram_paths.tcl > $(FAST_DIR)/sram_paths.log 2>&1 \
	  || { tail -5 $(FAST_DIR)/sram_paths.log; exit 1; }
	grep -E '^(SRAM|Startpoint|Endpoint|.*slack)' $(FAST_DIR)/sram_paths.log | tee $(FAST_DIR)/sram_paths.rpt

# Placed timing of the grade's trial at SS by path class. The grade's
# constraints give the clocks their planned arrivals before the tree, so a
# gate's slack here is its planned slack.
fast-place-report: fast-place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FAST_DIR)/pnr/dp_bam.place.def SDC_FILE=$(abspath constraints/fast/func.sdc) \
	  PLACE_FACTS=$(FAST_DIR)/pnr/reports/place_facts.tsv \
	  openroad -no_splash -exit -threads 4 scripts/place_facts.tcl > $(FAST_DIR)/pnr/place_facts.log 2>&1 \
	  || { tail -5 $(FAST_DIR)/pnr/place_facts.log; exit 1; }
	$(PYTHON) scripts/path_budget.py $(FAST_DIR)/pnr/reports/place_facts.tsv \
	  --from-limits signoff/dp_bam_fast.limits.toml --to-limits signoff/dp_bam_fast.limits.toml \
	  | tee $(FAST_DIR)/pnr/reports/place_classes.rpt

# ----------------------------------------------------------------------------
# Wide-memory derivative
# ----------------------------------------------------------------------------

# The derivative builds the block's RTL with a patch that builds each bank on
# one 256x128 macro, in a copy of its own, with core_clk at 1.0 ns.
WIDE_DIR    ?= build/wide
WIDE_CONFIG := signoff/dp_bam_wide.toml
WIDE_TREE   := $(WIDE_DIR)/tree
WIDE_DESIGN := $(WIDE_DIR)/design.json
WIDE_PATCHES := eco/wide_memory.patch

wide-tree: $(WIDE_DESIGN)

$(WIDE_DESIGN): $(WIDE_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(WIDE_TREE) && mkdir -p $(WIDE_TREE)
	cp -r rtl tb design.json $(WIDE_TREE)/
	for patch in $(WIDE_PATCHES); do \
	  patch -d $(WIDE_TREE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(WIDE_TREE) > $@.part
	mv $@.part $@

wide-bench: wide-tree
	signoff run $(WIDE_CONFIG) --only lock,design,bench --out build/signoff_wide_bench

# The derivative's checks run on its layout, settings and RTL, with the
# settings of the make call below. The four-state run also checks every bank
# gate's enable.
WIDE_SIGNOFF_OUT ?= build/signoff/dp_bam_wide
WIDE_FLOORPLAN_OPTIONS := --grade wide
WIDE_VIEWS_OPTIONS     := --macro $(WIDE_MACRO)
WIDE_CHECK_MACRO       := MACRO_MODEL=tb/fakeram_256x128.sv BANK_FORM=wide
WIDE_CHECK_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(WIDE_PNR_DIR) VIEWS_DIR=$(WIDE_VIEWS_DIR) \
                  VIEW_GRADE=wide PNR_SDC=$(WIDE_SDC) PNR_SDC_PARTS="$(WIDE_SDC_PARTS)" \
                  CHECKS_DIR=$(WIDE_DIR)/checks RTL_FILES="$(WIDE_RTL_FILES)" \
                  FOUR_STATE_PROBES=scripts/four_state_banks.sv $(WIDE_CHECK_MACRO) \
                  -o $(WIDE_PNR_DIR)/dp_bam.final.odb -o $(WIDE_PNR_DIR)/dp_bam.final.def \
                  -o $(WIDE_PNR_DIR)/dp_bam.final.v -o $(WIDE_PNR_DIR)/dp_bam.gds

# The derivative from synthesis to GDS, its hand-off views, the sign-off
# command on its configuration and the project's own checks of the targets
# that the command does not measure. Every step runs, and the target fails if
# any failed.
wide-signoff: wide-gds wide-synth $(WIDE_ABSTRACT)
	@status=0; \
	for step in views clock-report slvt-share credit-latency four-state; do \
	  echo "== wide-memory derivative $$step"; \
	  $(WIDE_CHECK_MAKE) $$step || { echo "== wide-memory derivative $$step FAILED"; status=1; }; \
	done; \
	echo "== wide-memory derivative credit latency on the routed netlist"; \
	$(WIDE_CHECK_MAKE) credit-latency-netlist CREDIT_NETLIST=$(WIDE_PNR_DIR)/dp_bam.final.v CREDIT_PERIOD_NS=1.0 \
	  || { echo "== wide-memory derivative credit-latency-netlist FAILED"; status=1; }; \
	echo "== wide-memory derivative check-floorplan"; \
	$(PYTHON) scripts/check_floorplan.py --def $(WIDE_PNR_DIR)/dp_bam.final.def \
	  --floorplan $(WIDE_PNR_DIR)/dp_bam.floorplan.def --netlist $(WIDE_PNR_DIR)/dp_bam.final.v \
	  --limits signoff/dp_bam_wide.limits.toml $(WIDE_FLOORPLAN_OPTIONS) \
	  || { echo "== wide-memory derivative check-floorplan FAILED"; status=1; }; \
	echo "== wide-memory derivative pins against the block"; \
	$(MAKE) --no-print-directory wide-abstract || { echo "== wide-abstract FAILED"; status=1; }; \
	echo "== wide-memory derivative equivalence"; \
	$(MAKE) --no-print-directory wide-equiv || { echo "== wide-memory derivative equiv FAILED"; status=1; }; \
	echo "== wide-memory derivative scan-shift on the routed netlist"; \
	$(WIDE_CHECK_MAKE) scan-shift SCAN_NETLIST=$(WIDE_PNR_DIR)/dp_bam.final.v CHECKS_DIR=$(WIDE_DIR)/checks/final \
	  || { echo "== wide-memory derivative scan-shift FAILED"; status=1; }; \
	echo "== wide-memory derivative sign-off"; \
	signoff run $(WIDE_CONFIG) -j $(THREADS) --out $(WIDE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== wide-memory derivative check-views"; \
	$(WIDE_CHECK_MAKE) check-views SIGNOFF_OUT=$(WIDE_SIGNOFF_OUT) VIEWS_CHECK_DIR=$(WIDE_DIR)/views_check \
	  CHECK_VIEWS_OPTIONS="$(WIDE_VIEWS_OPTIONS)" || { echo "== wide-memory derivative check-views FAILED"; status=1; }; \
	echo "== wide-memory derivative port arcs against the block"; \
	$(MAKE) --no-print-directory wide-models -o $(WIDE_PNR_DIR)/dp_bam.gds || { echo "== wide-models FAILED"; status=1; }; \
	exit $$status

wide-views: wide-gds
	$(WIDE_CHECK_MAKE) views

# The README's picture of the derivative, drawn from its routed layout
wide-picture: wide-gds
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(WIDE_PNR_DIR)/dp_bam.final.def LAYOUT_PNG=build/picture/dp_bam_wide_route.png \
	  LAYOUT_MACRO_LEF=$(WIDE_MACRO).lef \
	  openroad -no_init -exit -threads 2 -log build/picture/wide_picture.log scripts/layout_picture.tcl > /dev/null
	convert build/picture/dp_bam_wide_route.png -colors 64 PNG8:doc/img/dp_bam_wide_route.png
	ls -l doc/img/dp_bam_wide_route.png

# Every signal pin of the derivative's abstract at the layer, rectangle and
# order of the block's. The macros differ, so only the pins are compared.
wide-abstract: $(WIDE_ABSTRACT)
	$(WIDE_CHECK_MAKE) $(WIDE_VIEWS_DIR)/dp_bam.lef
	$(PYTHON) scripts/compare_abstract.py $(WIDE_ABSTRACT) $(WIDE_VIEWS_DIR)/dp_bam.lef

# Port arcs of the derivative's SS and FF timing models against the
# block's, for the integration notes: listed by kind of arc, failing only where
# a model can't be read or an arc is missing.
wide-models: wide-views views
	@set -o pipefail; status=0; \
	for corner in SS FF; do \
	  echo "== $$corner"; \
	  $(PYTHON) scripts/compare_models.py $(BLOCK_VIEWS_DIR)/dp_bam_$$corner.lib $(WIDE_VIEWS_DIR)/dp_bam_$$corner.lib \
	    --list-only --top 40 | tee $(WIDE_DIR)/models_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Placed derivative against its floorplan and scan targets, as CI runs it
wide-check-floorplan: $(WIDE_PNR_DIR)/dp_bam.place.def
	$(PYTHON) scripts/check_floorplan.py --def $(WIDE_PNR_DIR)/dp_bam.place.def \
	  --limits signoff/dp_bam_wide.limits.toml $(WIDE_FLOORPLAN_OPTIONS)

# Placed derivative against the early sign-off, as CI runs it
wide-early: wide-place
	signoff run $(WIDE_CONFIG) --early $(WIDE_PNR_DIR)/dp_bam.place.def -j $(EARLY_JOBS) --out build/signoff_wide_early

# Placed timing of the derivative's trial at SS by path class
wide-place-report: wide-place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(WIDE_PNR_DIR)/dp_bam.place.def SDC_FILE=$(abspath $(WIDE_SDC)) \
	  FLOW_GRADE=wide PLACE_FACTS=$(WIDE_PNR_DIR)/reports/place_facts.tsv \
	  openroad -no_splash -exit -threads 4 scripts/place_facts.tcl > $(WIDE_PNR_DIR)/place_facts.log 2>&1 \
	  || { tail -5 $(WIDE_PNR_DIR)/place_facts.log; exit 1; }
	$(PYTHON) scripts/path_budget.py $(WIDE_PNR_DIR)/reports/place_facts.tsv \
	  --from-limits signoff/dp_bam_wide.limits.toml --to-limits signoff/dp_bam_wide.limits.toml \
	  | tee $(WIDE_PNR_DIR)/reports/place_classes.rpt

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# The wide-memory derivative's design, RTL and patch unchanged, in an outline of its own
# at 65% starting utilization, with release 1.6's pins scaled to its edges.
COMPACT_CONFIG      := signoff/dp_bam_compact.toml
COMPACT_LIMITS      := signoff/dp_bam_compact.limits.toml
COMPACT_TREE        := $(COMPACT_DIR)/tree
COMPACT_DESIGN      := $(COMPACT_DIR)/design.json
COMPACT_SIGNOFF_OUT ?= build/signoff/dp_bam_compact
COMPACT_FLOORPLAN_OPTIONS := --grade compact
COMPACT_VIEWS_OPTIONS     := --macro $(COMPACT_MACRO) --die 156.060 112.320

compact-tree: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(WIDE_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) scripts/eco_design.py
	rm -rf $(COMPACT_TREE) && mkdir -p $(COMPACT_TREE)
	cp -r rtl tb design.json $(COMPACT_TREE)/
	for patch in $(WIDE_PATCHES); do \
	  patch -d $(COMPACT_TREE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(COMPACT_TREE) > $@.part
	mv $@.part $@

compact-bench: compact-tree
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff_compact_bench

# Release 1.6's abstract from its routed layout alone
ifneq ($(abspath $(VIEWS_DIR)),$(abspath $(WIDE_VIEWS_DIR)))
$(COMPACT_ABSTRACT): $(WIDE_PNR_DIR)/dp_bam.final.odb
	$(WIDE_CHECK_MAKE) $@
endif

COMPACT_CHECK_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
                     VIEW_GRADE=compact PNR_SDC=$(COMPACT_SDC) PNR_SDC_PARTS="$(COMPACT_SDC_PARTS)" \
                     CHECKS_DIR=$(COMPACT_DIR)/checks RTL_FILES="$(COMPACT_RTL_FILES)" \
                     FOUR_STATE_PROBES=scripts/four_state_banks.sv $(WIDE_CHECK_MACRO) \
                     -o $(COMPACT_PNR_DIR)/dp_bam.final.odb -o $(COMPACT_PNR_DIR)/dp_bam.final.def \
                     -o $(COMPACT_PNR_DIR)/dp_bam.final.v -o $(COMPACT_PNR_DIR)/dp_bam.gds

# The derivative from synthesis to GDS, its hand-off views, the sign-off
# command on its configuration and the project's own checks of the targets
# that the command does not measure. Every step runs, and the target fails if
# any failed.
compact-signoff: compact-gds compact-synth $(COMPACT_ABSTRACT)
	@status=0; \
	for step in views clock-report slvt-share credit-latency four-state; do \
	  echo "== compact derivative $$step"; \
	  $(COMPACT_CHECK_MAKE) $$step || { echo "== compact derivative $$step FAILED"; status=1; }; \
	done; \
	echo "== compact derivative credit latency on the routed netlist"; \
	$(COMPACT_CHECK_MAKE) credit-latency-netlist CREDIT_NETLIST=$(COMPACT_PNR_DIR)/dp_bam.final.v CREDIT_PERIOD_NS=1.0 \
	  || { echo "== compact derivative credit-latency-netlist FAILED"; status=1; }; \
	echo "== compact derivative check-floorplan"; \
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_PNR_DIR)/dp_bam.final.def \
	  --floorplan $(COMPACT_PNR_DIR)/dp_bam.floorplan.def --netlist $(COMPACT_PNR_DIR)/dp_bam.final.v \
	  --limits $(COMPACT_LIMITS) $(COMPACT_FLOORPLAN_OPTIONS) \
	  || { echo "== compact derivative check-floorplan FAILED"; status=1; }; \
	echo "== compact derivative pins against release 1.6"; \
	$(MAKE) --no-print-directory compact-abstract || { echo "== compact-abstract FAILED"; status=1; }; \
	echo "== compact derivative equivalence"; \
	$(MAKE) --no-print-directory compact-equiv || { echo "== compact derivative equiv FAILED"; status=1; }; \
	echo "== compact derivative scan-shift on the routed netlist"; \
	$(COMPACT_CHECK_MAKE) scan-shift SCAN_NETLIST=$(COMPACT_PNR_DIR)/dp_bam.final.v CHECKS_DIR=$(COMPACT_DIR)/checks/final \
	  || { echo "== compact derivative scan-shift FAILED"; status=1; }; \
	echo "== compact derivative sign-off"; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "== compact derivative check-views"; \
	$(COMPACT_CHECK_MAKE) check-views SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) VIEWS_CHECK_DIR=$(COMPACT_DIR)/views_check \
	  CHECK_VIEWS_OPTIONS="$(COMPACT_VIEWS_OPTIONS)" || { echo "== compact derivative check-views FAILED"; status=1; }; \
	echo "== compact derivative port arcs against release 1.6"; \
	$(MAKE) --no-print-directory compact-models -o $(COMPACT_PNR_DIR)/dp_bam.gds || { echo "== compact-models FAILED"; status=1; }; \
	exit $$status

compact-views: compact-gds
	$(COMPACT_CHECK_MAKE) views

# The README's picture of the derivative, drawn from its routed layout
compact-picture: compact-gds
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_PNR_DIR)/dp_bam.final.def LAYOUT_PNG=build/picture/dp_bam_compact_route.png \
	  LAYOUT_MACRO_LEF=$(COMPACT_MACRO).lef \
	  openroad -no_init -exit -threads 2 -log build/picture/compact_picture.log scripts/layout_picture.tcl > /dev/null
	convert build/picture/dp_bam_compact_route.png -colors 64 PNG8:doc/img/dp_bam_compact_route.png
	ls -l doc/img/dp_bam_compact_route.png

# Every signal pin of the derivative's abstract on the side and layer, and
# in the order along that side, of release 1.6's. The outline differs, so
# positions are not compared.
compact-abstract: $(COMPACT_ABSTRACT)
	$(COMPACT_CHECK_MAKE) $(COMPACT_VIEWS_DIR)/dp_bam.lef
	$(PYTHON) scripts/compare_abstract.py --order $(COMPACT_ABSTRACT) $(COMPACT_VIEWS_DIR)/dp_bam.lef

# Every pin of the derivative with its place along its edge and the
# wide-memory derivative's, for the integration notes (doc/compact_pins.txt, generated here)
compact-pin-list: $(COMPACT_ABSTRACT)
	$(COMPACT_CHECK_MAKE) $(COMPACT_VIEWS_DIR)/dp_bam.lef
	$(PYTHON) scripts/compare_abstract.py --order --list doc/compact_pins.txt $(COMPACT_ABSTRACT) $(COMPACT_VIEWS_DIR)/dp_bam.lef

# Port arcs of the derivative's SS and FF timing models against release
# 1.6's, for the integration notes: listed by kind of arc, failing only where
# a model can't be read or an arc is missing.
compact-models: compact-views wide-views
	@set -o pipefail; status=0; \
	for corner in SS FF; do \
	  echo "== $$corner"; \
	  $(PYTHON) scripts/compare_models.py $(WIDE_VIEWS_DIR)/dp_bam_$$corner.lib $(COMPACT_VIEWS_DIR)/dp_bam_$$corner.lib \
	    --list-only --top 40 | tee $(COMPACT_DIR)/models_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Placed derivative against its floorplan and scan targets, as CI runs it
compact-check-floorplan: $(COMPACT_PNR_DIR)/dp_bam.place.def
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_PNR_DIR)/dp_bam.place.def \
	  --limits $(COMPACT_LIMITS) $(COMPACT_FLOORPLAN_OPTIONS)

# Placed derivative against the early sign-off, as CI runs it
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PNR_DIR)/dp_bam.place.def -j $(EARLY_JOBS) --out build/signoff_compact_early

# Placed timing of the derivative's trial at SS by path class
compact-place-report: compact-place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_PNR_DIR)/dp_bam.place.def SDC_FILE=$(abspath $(COMPACT_SDC)) \
	  FLOW_GRADE=compact PLACE_FACTS=$(COMPACT_PNR_DIR)/reports/place_facts.tsv \
	  openroad -no_splash -exit -threads 4 scripts/place_facts.tcl > $(COMPACT_PNR_DIR)/place_facts.log 2>&1 \
	  || { tail -5 $(COMPACT_PNR_DIR)/place_facts.log; exit 1; }
	$(PYTHON) scripts/path_budget.py $(COMPACT_PNR_DIR)/reports/place_facts.tsv \
	  --from-limits $(COMPACT_LIMITS) --to-limits $(COMPACT_LIMITS) \
	  | tee $(COMPACT_PNR_DIR)/reports/place_classes.rpt

# Standard-cell area of each unit of a placed layout, with the bounding box
# and centroid of its cells (the derivative's plan reads release 1.6's)
UNIT_AREAS_DEF ?= $(WIDE_PNR_DIR)/dp_bam.place.def
unit-areas:
	$(PYTHON) scripts/unit_areas.py --def $(UNIT_AREAS_DEF) --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,\
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# ----------------------------------------------------------------------------
# Closure reports
# ----------------------------------------------------------------------------

# Cells of the placed and routed layout coloured by clock region, with the
# tables of regions and units. The layouts are not prerequisites, so that the
# target never starts the layout flow. The picture is committed with this
# target as its generator.
REGIONS_DIR := build/regions

regions:
	mkdir -p $(REGIONS_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_DIR)/dp_bam.place.def REGION_CELLS=$(REGIONS_DIR)/place_cells.txt \
	  openroad -no_init -exit -threads 2 -log $(REGIONS_DIR)/place.log scripts/region_picture.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_DIR)/dp_bam.final.def REGION_CELLS=$(REGIONS_DIR)/final_cells.txt \
	  REGION_PNG=$(REGIONS_DIR)/dp_bam_regions.png \
	  openroad -no_init -exit -threads 2 -log $(REGIONS_DIR)/final.log scripts/region_picture.tcl > /dev/null
	$(PYTHON) scripts/region_report.py $(REGIONS_DIR)/place_cells.txt --title "Placed design" > $(REGIONS_DIR)/place.rpt
	$(PYTHON) scripts/region_report.py $(REGIONS_DIR)/final_cells.txt --title "Routed design" > $(REGIONS_DIR)/final.rpt
	convert $(REGIONS_DIR)/dp_bam_regions.png -colors 64 -set comment "generated by make regions" PNG8:doc/img/dp_bam_regions.png
	ls -l doc/img/dp_bam_regions.png
	cat $(REGIONS_DIR)/final.rpt

# Hold buffers of the routed design by the class of endpoint they serve, and
# the worst setup and hold paths by group, on the sign-off run's parasitics.
# Each mode and corner is timed in a session of its own.
timing-classes:
	mkdir -p build/timing_classes
	for session in "func FF" "shift FF" "func SS" "shift SS"; do set -- $$session; \
	  TIMING_MODE=$$1 TIMING_CORNER=$$2 NUM_CORES=4 openroad -no_splash -threads 4 -exit \
	    scripts/timing_classes.tcl > build/timing_classes/$$1_$$2.log 2>&1 || exit 1; done
	tclsh scripts/timing_classes.tcl

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
