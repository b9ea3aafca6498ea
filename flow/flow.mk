FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/rge
FLOW_RTL ?= rtl/rge_pkg.sv $(filter-out rtl/rge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_SDC := constraints/rge_flow.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC)

ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/rge/base
ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/rge/base
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs FLOW_RTL="$(FLOW_RTL)" \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
OPENROAD_STAGE := FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" FLOW_BUILD=$(FLOW_BUILD) \
  /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -exit

# A stage runs again only when the contents of its inputs change. Each stage depends on a stamp
# that holds the hashes of its inputs and settings, and the stamp is rewritten only when they differ.
define content_stamp
$(FLOW_BUILD)/stamps/$(1).sha256: $(2) flow_force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call openroad_stage,SCRIPT,TARGET)
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "openroad $(1) -> $(2)"
	@$(OPENROAD_STAGE) $(1) > $(FLOW_BUILD)/logs/$(notdir $(basename $(2))).log 2>&1 \
	  || { rm -f $(2); tail -40 $(FLOW_BUILD)/logs/$(notdir $(basename $(2))).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/$(notdir $(basename $(2))).log
endef

.PHONY: flow_force synth floorplan grid scan global-place repair place place-report check-floorplan \
  check-floorplan-narrowed stitch cts clock-report global-route route eco eco2 final gds layout
flow_force:

# synthesis
$(eval $(call content_stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth.tcl,$(FLOW_VT) $(FLOW_DONT_USE)))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.sha256
	@rm -rf $(FLOW_BUILD)/orfs
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "yosys flow/synth.tcl -> $@"
	@TMPDIR=/tmp $(ORFS_MAKE) do-yosys > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_cells.txt $(FLOW_BUILD)/reports/
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

synth: $(FLOW_BUILD)/synth.v

# floorplan, macros, pins and taps
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha256
	$(call openroad_stage,flow/floorplan.tcl,$@)

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb

# power grid
$(eval $(call content_stamp,grid,$(FLOW_BUILD)/2_1_floorplan.odb flow/grid.tcl flow/pdn.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/2_2_grid.odb: $(FLOW_BUILD)/stamps/grid.sha256
	$(call openroad_stage,flow/grid.tcl,$@)

grid: $(FLOW_BUILD)/2_2_grid.odb

# scan flops
$(eval $(call content_stamp,scan,$(FLOW_BUILD)/2_2_grid.odb flow/scan.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/2_3_scan.odb: $(FLOW_BUILD)/stamps/scan.sha256
	$(call openroad_stage,flow/scan.tcl,$@)

scan: $(FLOW_BUILD)/2_3_scan.odb

# global placement
$(eval $(call content_stamp,global_place,$(FLOW_BUILD)/2_3_scan.odb flow/global_place.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/stamps/global_place.sha256
	$(call openroad_stage,flow/global_place.tcl,$@)

global-place: $(FLOW_BUILD)/3_1_global.odb

# electrical and timing repair
$(eval $(call content_stamp,repair,$(FLOW_BUILD)/3_1_global.odb flow/repair.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/3_2_repair.odb: $(FLOW_BUILD)/stamps/repair.sha256
	$(call openroad_stage,flow/repair.tcl,$@)

repair: $(FLOW_BUILD)/3_2_repair.odb

# detailed placement
$(eval $(call content_stamp,detail_place,$(FLOW_BUILD)/3_2_repair.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/detail_place.sha256
	$(call openroad_stage,flow/detail_place.tcl,$@)

place: $(FLOW_BUILD)/3_place.odb

# timing at placement, by unit
$(eval $(call content_stamp,place_report,$(FLOW_BUILD)/3_place.odb flow/report_timing.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/reports/3_place_timing.txt: $(FLOW_BUILD)/stamps/place_report.sha256
	@mkdir -p $(FLOW_BUILD)/logs
	@FLOW_REPORT_STAGE=3_place $(OPENROAD_STAGE) flow/report_timing.tcl > $(FLOW_BUILD)/logs/3_place_timing.log 2>&1 \
	  || { rm -f $@; tail -40 $(FLOW_BUILD)/logs/3_place_timing.log; exit 1; }
	@head -30 $@

place-report: $(FLOW_BUILD)/reports/3_place_timing.txt

# scan chains, stitched by location
$(eval $(call content_stamp,stitch,$(FLOW_BUILD)/3_place.odb flow/stitch.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/4_1_stitch.odb: $(FLOW_BUILD)/stamps/stitch.sha256
	$(call openroad_stage,flow/stitch.tcl,$@)

stitch: $(FLOW_BUILD)/4_1_stitch.odb

# clock tree and repair with the built tree
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/4_1_stitch.odb flow/cts.tcl flow/clock_leaves.tcl flow/scan_order.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/4_2_cts.odb: $(FLOW_BUILD)/stamps/cts.sha256
	$(call openroad_stage,flow/cts.tcl,$@)

cts: $(FLOW_BUILD)/4_2_cts.odb

# the tree before repair, by sink class, at SS, FF and TT
clock-report: $(FLOW_BUILD)/4_2_cts.odb
	@DB=$(FLOW_BUILD)/4_2_tree.odb FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" openroad -no_init -exit scripts/clock_report.tcl

# global routing and repair on its estimate
$(eval $(call content_stamp,global_route,$(FLOW_BUILD)/4_2_cts.odb flow/global_route.tcl flow/enable_split.tcl flow/route_layers.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/global_route.sha256
	$(call openroad_stage,flow/global_route.tcl,$@)

global-route: $(FLOW_BUILD)/5_1_grt.odb

# fill and detailed routing
$(eval $(call content_stamp,detail_route,$(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/stamps/detail_route.sha256
	$(call openroad_stage,flow/detail_route.tcl,$@)

route: $(FLOW_BUILD)/5_2_route.odb

# timing and electrical repair on the routed database, with the extracted wires
$(eval $(call content_stamp,route_extract,$(FLOW_BUILD)/5_2_route.odb flow/route_extract.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/5_2_extract.spef: $(FLOW_BUILD)/stamps/route_extract.sha256
	$(call openroad_stage,flow/route_extract.tcl,$@)

# Setup is repaired by threshold voltage swaps on the extracted wires, then slew and hold with new
# cells (flow/eco_sizing.tcl), and the detailed router routes what changed (flow/eco_round_route.tcl).
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_extract.spef $(FLOW_BUILD)/reports/5_2_route_drc.rpt flow/eco_sizing.tcl flow/spef_drop_nets.py flow/route_layers.tcl $(FLOW_COMMON),5_2_route 5_2_extract 5_3_eco))
$(FLOW_BUILD)/5_3_eco_grt.odb: export ECO_FROM := 5_2_route
$(FLOW_BUILD)/5_3_eco_grt.odb: export ECO_SPEF := 5_2_extract
$(FLOW_BUILD)/5_3_eco_grt.odb: export ECO_TO := 5_3_eco
$(FLOW_BUILD)/5_3_eco_grt.odb: $(FLOW_BUILD)/stamps/eco.sha256
	@rm -f $(FLOW_BUILD)/reports/5_3_eco_access_nets.txt
	$(call openroad_stage,flow/eco_sizing.tcl,$@)

# Each attempt is a session of its own; one that stops on a pin without access (exit code 3) lists
# that pin's net, and the next removes the listed nets' wires before it routes (flow/route_retry.tcl).
# The list belongs to the global routes that the stage starts from, so it is cleared when they are
# written again and kept when the stage itself is run again. Run 9's second round stopped on three
# such pins, one of them in iteration 1, so a stage may take up to eight attempts.
# $(call eco_route_stage,SCRIPT,STAGE)
define eco_route_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@rm -f $(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/logs/$(2)_attempt*.log
	@status=1; for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "openroad $(1) -> $(FLOW_BUILD)/$(2).odb, attempt $$attempt"; \
	  $(OPENROAD_STAGE) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1; status=$$?; \
	  cp $(FLOW_BUILD)/logs/$(2).log $(FLOW_BUILD)/logs/$(2)_attempt$$attempt.log; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  grep "listed for the next session" $(FLOW_BUILD)/logs/$(2).log; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $(FLOW_BUILD)/$(2).odb; tail -40 $(FLOW_BUILD)/logs/$(2).log; exit 1; fi
	@tail -1 $(FLOW_BUILD)/logs/$(2).log
endef
$(eval $(call content_stamp,eco_route,$(FLOW_BUILD)/5_3_eco_grt.odb flow/eco_round_route.tcl flow/route_retry.tcl $(FLOW_COMMON),5_3_eco))
$(FLOW_BUILD)/5_3_eco.odb: export ECO_TO := 5_3_eco
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/stamps/eco_route.sha256
	$(call eco_route_stage,flow/eco_round_route.tcl,5_3_eco)

# reports and parasitics that a stage writes beside its database
$(FLOW_BUILD)/reports/5_2_route_drc.rpt: $(FLOW_BUILD)/5_2_route.odb ;
$(FLOW_BUILD)/5_3_eco.spef $(FLOW_BUILD)/reports/5_3_eco_drc.rpt: $(FLOW_BUILD)/5_3_eco.odb ;
$(FLOW_BUILD)/5_4_eco2.spef $(FLOW_BUILD)/reports/5_4_eco2_drc.rpt: $(FLOW_BUILD)/5_4_eco2.odb ;

# A second round on the first round's routed database and its extracted wires, with its route, in the
# chain to the final database: the same script takes what the first round's route left, the router's
# violation nets (their wires are removed and laid again) and hold at FF. On run 10b the first round's
# route left one hold endpoint at -1.76 ps and four router violations (runs/layout_run10.rst).
$(eval $(call content_stamp,eco2,$(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco.spef $(FLOW_BUILD)/reports/5_3_eco_drc.rpt flow/eco_sizing.tcl flow/spef_drop_nets.py flow/route_layers.tcl $(FLOW_COMMON),5_3_eco 5_3_eco 5_4_eco2))
$(FLOW_BUILD)/5_4_eco2_grt.odb: export ECO_FROM := 5_3_eco
$(FLOW_BUILD)/5_4_eco2_grt.odb: export ECO_SPEF := 5_3_eco
$(FLOW_BUILD)/5_4_eco2_grt.odb: export ECO_TO := 5_4_eco2
$(FLOW_BUILD)/5_4_eco2_grt.odb: $(FLOW_BUILD)/stamps/eco2.sha256
	@rm -f $(FLOW_BUILD)/reports/5_4_eco2_access_nets.txt
	$(call openroad_stage,flow/eco_sizing.tcl,$@)

$(eval $(call content_stamp,eco2_route,$(FLOW_BUILD)/5_4_eco2_grt.odb flow/eco_round_route.tcl flow/route_retry.tcl $(FLOW_COMMON),5_4_eco2))
$(FLOW_BUILD)/5_4_eco2.odb: export ECO_TO := 5_4_eco2
$(FLOW_BUILD)/5_4_eco2.odb: $(FLOW_BUILD)/stamps/eco2_route.sha256
	$(call eco_route_stage,flow/eco_round_route.tcl,5_4_eco2)

eco: $(FLOW_BUILD)/5_3_eco.odb

eco2: $(FLOW_BUILD)/5_4_eco2.odb

# final database, DEF, netlist and extracted timing
$(eval $(call content_stamp,final,$(FLOW_BUILD)/5_4_eco2.odb flow/final.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/final.sha256
	$(call openroad_stage,flow/final.tcl,$@)

final: $(FLOW_BUILD)/final.odb

# GDS, streamed by the platform's KLayout set-up with its layer map. The fakeram and fakeregfile
# macros have no layout in the platform, so they stay empty cells.
$(eval $(call content_stamp,gds,$(FLOW_BUILD)/final.odb))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds.sha256
	@mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/logs
	@echo "klayout def2stream -> $@"
	@cp $(FLOW_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	@GDS_ALLOW_EMPTY='fake.*' $(ORFS_MAKE) do-klayout_tech do-klayout do-gds-merged > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@cp $(ORFS_RESULTS)/6_1_merged.gds $@

gds: $(FLOW_BUILD)/final.gds

layout: $(FLOW_BUILD)/final.gds

# floorplan and scan targets, held to the placed database
check-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_place.odb
	@FLOOR_DB=$(FLOW_BUILD)/2_1_floorplan.odb PLACE_DB=$(FLOW_BUILD)/3_place.odb \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on a floorplan whose staging RAM 1 stands 8 um west of its place, which narrows
# the channel at its pins to 4 um. The target passes only when the check fails.
NARROWED := $(FLOW_BUILD)/narrowed
NARROWED_STAGE := FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" FLOW_BUILD=$(NARROWED) openroad -no_init -exit
check-floorplan-narrowed: $(FLOW_BUILD)/synth.v
	@mkdir -p $(NARROWED)/logs $(NARROWED)/reports
	@cp $(FLOW_BUILD)/synth.v $(NARROWED)/synth.v
	@for stage in floorplan grid scan; do \
	  echo "openroad flow/$$stage.tcl (narrowed)"; \
	  FLOW_MACRO_SHIFT="stage_ram_1 -8.0" $(NARROWED_STAGE) flow/$$stage.tcl > $(NARROWED)/logs/$$stage.log 2>&1 \
	    || { tail -20 $(NARROWED)/logs/$$stage.log; exit 1; }; \
	done
	@if FLOOR_DB=$(NARROWED)/2_1_floorplan.odb PLACE_DB=$(NARROWED)/2_3_scan.odb FLOW_HOME=$(FLOW_HOME) \
	  FLOW_VT="$(FLOW_VT)" openroad -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a narrowed channel"; exit 1; \
	else \
	  echo "the floorplan check failed on the narrowed channel, as it must"; \
	fi

# Saved stages. The build is not kept from one session to the next when the machine is replaced, and the
# stages up to the global routes take over five hours, so a stage's database can be saved in the
# repository as text and built again from it elsewhere. flow/checkpoint.tcl writes its DEF and its global
# routing guides; the reports and logs written so far (the scan chain list among them) go with them, all compressed
# with xz into runs/checkpoints/STAGE/, beside a manifest that names the source database's sha256 and the
# flow's commit. The kit's technology and cells are not saved: flow/resume.tcl reads them from the
# platform. The rebuilt database has the same DEF and guides but not the same order inside, and the tools
# can give other results from it than from the saved database (runs/checkpoints/README.rst). Then, for instance:
#   make checkpoint STAGE=5_1_grt         save build/rge/5_1_grt.odb
#   make resume STAGE=5_1_grt             build build/rge/5_1_grt.odb again from the saved text
#   make route -o build/rge/5_1_grt.odb   go on from it; -o keeps make from rebuilding the stages before it
CHECKPOINTS := runs/checkpoints
CHECKPOINT_RUN := CHECKPOINT_STAGE=$(STAGE) FLOW_HOME=$(FLOW_HOME) FLOW_VT="$(FLOW_VT)" FLOW_BUILD=$(FLOW_BUILD) \
  openroad -no_init -exit
.PHONY: checkpoint resume
checkpoint:
	@test -n "$(STAGE)" -a -f $(FLOW_BUILD)/$(STAGE).odb || { echo "STAGE names no database in $(FLOW_BUILD)"; exit 1; }
	@rm -rf $(CHECKPOINTS)/$(STAGE) && mkdir -p $(CHECKPOINTS)/$(STAGE) $(FLOW_BUILD)/logs
	@CHECKPOINT_OUT=$(CHECKPOINTS)/$(STAGE) $(CHECKPOINT_RUN) flow/checkpoint.tcl > $(FLOW_BUILD)/logs/checkpoint_$(STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/checkpoint_$(STAGE).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/checkpoint_$(STAGE).log
	@tar -C $(FLOW_BUILD) --sort=name --mtime=@0 --owner=0 --group=0 -cf $(CHECKPOINTS)/$(STAGE)/reports.tar reports logs
	@xz -T 8 -9 $(CHECKPOINTS)/$(STAGE)/$(STAGE).def $(CHECKPOINTS)/$(STAGE)/$(STAGE).guides $(CHECKPOINTS)/$(STAGE)/reports.tar
	@{ echo "Generated by make checkpoint STAGE=$(STAGE) (flow/checkpoint.tcl); make resume STAGE=$(STAGE) reads it."; \
	   echo "source $(STAGE).odb sha256 $$(sha256sum $(FLOW_BUILD)/$(STAGE).odb | cut -c1-64)"; \
	   echo "flow commit $$(git rev-parse HEAD)"; \
	   tail -1 $(FLOW_BUILD)/logs/checkpoint_$(STAGE).log; \
	   cd $(CHECKPOINTS)/$(STAGE) && sha256sum *.xz; } > $(CHECKPOINTS)/$(STAGE)/MANIFEST
	@cat $(CHECKPOINTS)/$(STAGE)/MANIFEST

resume:
	@test -n "$(STAGE)" -a -f $(CHECKPOINTS)/$(STAGE)/MANIFEST || { echo "STAGE names no saved stage in $(CHECKPOINTS)"; exit 1; }
	@cd $(CHECKPOINTS)/$(STAGE) && grep ' .*\.xz$$' MANIFEST | sha256sum --quiet -c -
	@rm -rf $(FLOW_BUILD)/resume && mkdir -p $(FLOW_BUILD)/resume $(FLOW_BUILD)/logs
	@xz -dc $(CHECKPOINTS)/$(STAGE)/$(STAGE).def.xz > $(FLOW_BUILD)/resume/$(STAGE).def
	@xz -dc $(CHECKPOINTS)/$(STAGE)/$(STAGE).guides.xz > $(FLOW_BUILD)/resume/$(STAGE).guides
	@xz -dc $(CHECKPOINTS)/$(STAGE)/reports.tar.xz | tar -C $(FLOW_BUILD) -xf -
	@CHECKPOINT_IN=$(FLOW_BUILD)/resume $(CHECKPOINT_RUN) flow/resume.tcl > $(FLOW_BUILD)/logs/resume_$(STAGE).log 2>&1 \
	  || { rm -f $(FLOW_BUILD)/$(STAGE).odb; tail -20 $(FLOW_BUILD)/logs/resume_$(STAGE).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/resume_$(STAGE).log
	@rm -rf $(FLOW_BUILD)/resume
