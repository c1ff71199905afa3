# ----------------------------------------------------------------------------
# Makefile   build, check and sign off dp_bam
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/dp_bam.toml
DEPTH   ?= 32
THREADS ?= 8

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint model model-test bench early check-floorplan ci signoff clean

all: place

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

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
