SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/rge.toml
JOBS ?= 8

RTL := rtl/rge_pkg.sv $(filter-out rtl/rge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard sim/*.sv))

include flow/flow.mk
include model/murphi/model.mk

.PHONY: help lint ci function early residue xcheck

help:
	@echo "make ci        checks that run on every landing"
	@echo "make function  sign-off function checks (design, bench, mutants)"
	@echo "make place     synthesis, floorplan, grid, scan flops and placement"
	@echo "make early     early sign-off on the placed database"
	@echo "make model     Murphi models of the reassembly protocol and pipeline"
	@echo "make xcheck    four-state reset check of the synthesized netlist"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rge $(RTL) $(MACRO_MODELS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

early: build/rge/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/rge/3_place.odb --out build/signoff/early -j $(JOBS)

residue:
	bash tests/run_residue.sh build/residue

xcheck: build/rge/synth.v
	bash tests/xcheck/run.sh build/rge/synth.v build/xcheck

ci: function residue xcheck place early check-floorplan
