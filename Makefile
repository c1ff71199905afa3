# ----------------------------------------------------------------------------
# Makefile   build, check and sign off dp_bam
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/dp_bam.toml
DEPTH   ?= 32
THREADS ?= 8

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint model model-test bench early check-floorplan ci signoff picture clean

# The hand-off: routed layout, abstract, timing views, parasitics, netlist,
# constraints and clock report of the block.
all: views

include tools/*.mk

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
	signoff run $(CONFIG) --early $(PNR_DIR)/dp_bam.place.def --out build/signoff_early

check-floorplan: $(PNR_DIR)/dp_bam.place.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/dp_bam.place.def

# The whole sign-off from committed files: synthesis, layout to GDS, hand-off
# views, the sign-off command and the project's own checks of the targets it
# does not measure. Every step runs, and the target fails if any failed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_OUT   ?= build/signoff/dp_bam

signoff: gds
	@status=0; \
	for step in views clock-report slvt-share check-floorplan credit-latency four-state; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step FAILED"; status=1; }; \
	done; \
	echo "== equivalence of the routed netlist"; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/dp_bam.final.v \
	  || { echo "== equiv FAILED"; status=1; }; \
	echo "== scan-shift on the routed netlist"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_DIR)/dp_bam.final.v CHECKS_DIR=build/checks/final \
	  || { echo "== scan-shift FAILED"; status=1; }; \
	echo "== sign-off"; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Small picture of the routed layout for the README, reduced to 64 colours.
# It is committed with this target as its generator.
picture: $(PNR_DIR)/dp_bam.final.def
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=build/picture/dp_bam_route.png \
	  openroad -no_init -exit -threads 2 -log build/picture/picture.log scripts/layout_picture.tcl > /dev/null
	convert build/picture/dp_bam_route.png -colors 64 PNG8:doc/img/dp_bam_route.png
	ls -l doc/img/dp_bam_route.png

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
