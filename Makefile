SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/rge.toml
JOBS ?= 8

RTL := rtl/rge_pkg.sv $(filter-out rtl/rge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard sim/*.sv))
CELL_MODELS := $(sort $(wildcard sim/cells/*.sv))

include flow/flow.mk
include flow/views.mk
include model/murphi/model.mk

.PHONY: help lint ci function early residue xcheck bumps signoff own-checks check-chains ir-before admission

help:
	@echo "make ci        checks that run on every landing"
	@echo "make function  sign-off function checks (design, size, bench, mutants)"
	@echo "make place     synthesis, floorplan, grid, scan flops and placement"
	@echo "make early     early sign-off on the placed database"
	@echo "make model     Murphi models of the reassembly protocol and pipeline"
	@echo "make xcheck    four-state reset check of the synthesized netlist"
	@echo "make layout    the flow through routing to the final database and GDS"
	@echo "make signoff   the flow from a clean build, the whole sign-off run and the own checks"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rge lint/rge.vlt $(RTL) $(MACRO_MODELS) $(CELL_MODELS)

function: $(FLOW_BUILD)/synth.v
	signoff run $(SIGNOFF_CONFIG) --only lock,design,size,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

early: build/rge/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/rge/3_place.odb --out build/signoff/early -j $(JOBS)

residue:
	bash tests/run_residue.sh build/residue

# directed admission streams, with probes on the buffers that each admission room protects
admission:
	bash tests/run_admission.sh build/admission

xcheck: build/rge/synth.v
	bash tests/xcheck/run.sh build/rge/synth.v build/xcheck

OWN_CHECK := FLOW_HOME=$(FLOW_HOME) FLOW_VT='$(FLOW_VT)' timeout 1800 openroad -no_init -exit

# scan chains of the stitched placement
check-chains: build/rge/4_1_stitch.odb
	@DB=build/rge/4_1_stitch.odb $(OWN_CHECK) scripts/check_chains.tcl

ci: function residue xcheck place early check-floorplan check-chains

# The bump assignment and the sign-off feed points are committed. They are written again from the grid
# database and must equal the committed copies.
bumps: build/rge/2_2_grid.odb
	@mkdir -p build/bumps
	@GRID_DB=build/rge/2_2_grid.odb BUMPS=build/bumps/rge_bumps.txt SOURCES=build/bumps/rge_power.toml \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" openroad -no_init -exit scripts/bumps.tcl > build/bumps/bumps.log 2>&1 \
	  || { tail -20 build/bumps/bumps.log; exit 1; }
	@diff -u signoff/rge_bumps.txt build/bumps/rge_bumps.txt
	@diff -u signoff/rge_power.toml build/bumps/rge_power.toml
	@tail -1 build/bumps/bumps.log

# The whole sign-off run, then the project's own checks of what the command does not measure. Every
# check runs, and the target fails if any of them failed.
signoff: layout bumps views
	-signoff run $(SIGNOFF_CONFIG) --out build/signoff/rge -j $(JOBS) > build/signoff-rge.log 2>&1; \
	  echo $$? > build/signoff-rge.status; tail -5 build/signoff-rge.log
	@$(MAKE) --no-print-directory own-checks
	@grep -q "SIGNOFF PASS" build/signoff-rge.log || { echo "sign-off is not PASS"; exit 1; }

# Each own check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := \
  "scan shift:SCAN_TIME_LIMIT=3600 bash tests/scan/run.sh build/rge/final.v build/rge/reports/scan_chains.txt build/checks/scan" \
  "four-state reset:bash tests/xcheck/run.sh build/rge/final.v build/checks/xcheck" \
  "targets:DB=build/rge/final.odb FLOOR_DB=build/rge/2_1_floorplan.odb $(OWN_CHECK) scripts/check_targets.tcl" \
  "chains:DB=build/rge/final.odb $(OWN_CHECK) scripts/check_chains.tcl" \
  "port clocks SS:DB=build/rge/final.odb SPEF=build/rge/final.spef CORNER=slow $(OWN_CHECK) scripts/check_port_clocks.tcl" \
  "port clocks FF:DB=build/rge/final.odb SPEF=build/rge/final.spef CORNER=fast $(OWN_CHECK) scripts/check_port_clocks.tcl" \
  "IR by rail:DB=build/rge/final.odb SPEF=build/rge/final.spef POWER_TSV=build/signoff/rge/power/instances.tsv \
    BUMPS=signoff/rge_bumps.txt OUT=build/checks/ir $(OWN_CHECK) scripts/check_ir.tcl"

# IR maps of the base grid, before the hot-spot straps, on the final layout with the same power
ir-before: build/rge/final.odb
	@mkdir -p build/checks/ir_before
	@DB=build/rge/final.odb OUT_DB=build/checks/ir_before/base_grid.odb $(OWN_CHECK) scripts/ir_base_grid.tcl \
	  > build/checks/ir_before/base_grid.log 2>&1 || { tail -20 build/checks/ir_before/base_grid.log; exit 1; }
	-@DB=build/checks/ir_before/base_grid.odb POWER_TSV=build/signoff/rge/power/instances.tsv \
	  BUMPS=signoff/rge_bumps.txt OUT=build/checks/ir_before $(OWN_CHECK) scripts/check_ir.tcl \
	  > build/checks/ir_before/check.log 2>&1
	@grep -E "PASS|FAIL" build/checks/ir_before/check.log

own-checks: build/rge/final.odb
	@mkdir -p build/checks
	@failed=0; \
	for entry in $(OWN_CHECKS); do \
	  name=$${entry%%:*}; command=$${entry#*:}; \
	  echo "== $$name"; \
	  if bash -c "$$command" > "build/checks/$${name// /_}.log" 2>&1; then \
	    grep -E "PASS|FAIL" "build/checks/$${name// /_}.log" | tail -20; \
	  else \
	    tail -20 "build/checks/$${name// /_}.log"; echo "FAIL $$name"; failed=1; \
	  fi; \
	done; \
	exit $$failed
