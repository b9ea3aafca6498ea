SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/rge.toml
JOBS ?= 8

RTL := rtl/rge_pkg.sv $(filter-out rtl/rge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard sim/*.sv))

include flow/flow.mk
include model/murphi/model.mk

.PHONY: help lint ci function early residue reset-sim signoff

help:
	@echo "make ci        checks that run on every landing"
	@echo "make function  sign-off function checks (design, bench, mutants)"
	@echo "make place     synthesis, floorplan, grid, scan flops and placement"
	@echo "make early     early sign-off on the placed database"
	@echo "make model     Murphi models of the reassembly protocol and pipeline"
	@echo "make signoff   every stage to GDS and the whole sign-off run"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rge $(RTL) $(MACRO_MODELS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

early: build/rge/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/rge/3_place.odb --out build/signoff/early -j $(JOBS)

residue:
	bash tests/run_residue.sh build/residue

ci: function residue place early check-floorplan
