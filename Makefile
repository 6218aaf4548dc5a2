# ============================================================================
# Makefile : Macoma-IXE build, flow and check targets
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD               := build

include tools/tools.mk

# A stage's key holds the hashes of its inputs and settings. It is rewritten
# only when that content changes, so a stage reruns on new content alone and
# never for a newer date.
# $(call content_key,files,settings)
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: FORCE

# ============================================================================
# Engine partition: synthesis, floorplan and placement
# ============================================================================

ENGINE            := $(BUILD)/ixe_engine
ENGINE_RTL        := $(call design_files,ixe_engine)
ENGINE_SDC        := constraints/ixe_engine.func.sdc constraints/ixe_engine.shift.sdc constraints/ixe_engine.common.sdc
ENGINE_FLOW       := $(wildcard flow/common/*.tcl) flow/ixe_engine/setup.tcl
BLOCK_WIDTH       ?= 4
ENGINE_PARAMETERS := BLOCK_WIDTH=$(BLOCK_WIDTH)

.PHONY: synth floorplan place clock route final equivalence check_floorplan early picture block_widths

synth:     $(ENGINE)/synth/ixe_engine.v
floorplan: $(ENGINE)/floorplan/ixe_engine.odb
place:     $(ENGINE)/place/ixe_engine.odb
clock:     $(ENGINE)/clock/ixe_engine.odb
route:     $(ENGINE)/route/ixe_engine.odb
final:     $(ENGINE)/final/ixe_engine.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(ENGINE)/synth/key: FORCE
	$(call content_key,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk,$(ENGINE_PARAMETERS))

$(ENGINE)/synth/ixe_engine.v: $(ENGINE)/synth/key
	@echo "synthesis of ixe_engine at $(ENGINE_PARAMETERS)"
	@time $(call synthesize,ixe_engine,constraints/ixe_engine.func.sdc,$(@D),$(ENGINE_PARAMETERS),$(ENGINE_RTL))
	@cat $(@D)/vt_share.txt

# Both legal compare widths, for the cell count of each
block_widths:
	@for width in 4 8; do \
	    mkdir -p $(ENGINE)/width$$width; \
	    $(call synthesize,ixe_engine,constraints/ixe_engine.func.sdc,$(ENGINE)/width$$width,BLOCK_WIDTH=$$width,$(ENGINE_RTL)); \
	    echo "BLOCK_WIDTH $$width: $$(tail -1 $(ENGINE)/width$$width/vt_share.txt)"; \
	done

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(ENGINE)/floorplan/key: $(ENGINE)/synth/ixe_engine.v FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/floorplan.tcl flow/ixe_engine/pdn.tcl tools/tools.mk)

$(ENGINE)/floorplan/ixe_engine.odb: $(ENGINE)/floorplan/key
	@echo "floorplan of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/floorplan.tcl,$(@D)/floorplan.log) || { tail -5 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/start.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(ENGINE)/place/key: $(ENGINE)/floorplan/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/place.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/place/ixe_engine.odb: $(ENGINE)/place/key
	@echo "placement of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/place.tcl,$(@D)/place.log) || { tail -5 $(@D)/place.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
$(ENGINE)/clock/key: $(ENGINE)/place/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/clock.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/clock/ixe_engine.odb: $(ENGINE)/clock/key
	@echo "clock tree of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/clock.tcl,$(@D)/clock.log) || { tail -5 $(@D)/clock.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
$(ENGINE)/route/key: $(ENGINE)/clock/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/route.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/route/ixe_engine.odb: $(ENGINE)/route/key
	@echo "routing of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/route.tcl,$(@D)/route.log) || { tail -5 $(@D)/route.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Filler cells, final database and GDS
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3
CELL_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS   := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call stream,def,gds)
stream = $(PYTHON_EXE) flow/gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(addprefix --lef ,$(CELL_LEF)) $(addprefix --cells ,$(CELL_GDS)) --out $(2)

$(ENGINE)/final/key: $(ENGINE)/route/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/final.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/final/ixe_engine.odb: $(ENGINE)/final/key
	@echo "filler cells and final database of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/final.tcl,$(@D)/final.log) || { tail -5 $(@D)/final.log; exit 1; }
	@cat $(@D)/report.txt

$(ENGINE)/final/ixe_engine.gds: $(ENGINE)/final/ixe_engine.odb flow/gds.py
	$(call stream,$(<D)/ixe_engine.def,$@) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist, scan held off
# ----------------------------------------------------------------------------
EQUIVALENCE := $(ENGINE)/equivalence

equivalence: $(EQUIVALENCE)/pass

$(EQUIVALENCE)/key: $(ENGINE)/place/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_RTL) flow/ixe_engine/unscanned.tcl tools/equivalence_job.tcl tools/tools.mk,$(ENGINE_PARAMETERS))

$(EQUIVALENCE)/pass: $(EQUIVALENCE)/key
	@rm -rf $(@D)/inputs $@ && mkdir -p $(@D)/inputs
	@cp -r $(ENGINE)/synth/hints $(@D)/inputs/hints
	$(call synthesis_reference,ixe_engine,$(@D)/inputs/reference.v,scan_out,$(ENGINE_PARAMETERS),$(ENGINE_RTL))
	BUILD_DIR=$(ENGINE) UNSCANNED=$(@D)/inputs/place.v $(call layout_session,flow/ixe_engine/unscanned.tcl,$(@D)/unscanned.log)
	$(call equivalence_job,$(@D)/job.yaml,inputs/reference.v,inputs/place.v,ixe_engine,inputs/hints,scan_en=0)
	@time $(call equivalence,$(@D)) || { tail -20 $(@D)/equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@touch $@

# ----------------------------------------------------------------------------
# Floorplan and scan targets, early sign-off, picture
# ----------------------------------------------------------------------------
check_floorplan: $(ENGINE)/place/ixe_engine.odb
	BUILD_DIR=$(ENGINE) CHECK_DEF=$(ENGINE)/place/ixe_engine.def $(call layout_session,flow/check_floorplan.tcl,$(ENGINE)/place/check_floorplan.log) \
	    || { grep -E "^(FAIL|PASS|check)" $(ENGINE)/place/check_floorplan.log; exit 1; }
	@grep -E "^(FAIL|PASS|check)" $(ENGINE)/place/check_floorplan.log

early: $(ENGINE)/place/ixe_engine.odb
	signoff run signoff/ixe_engine.toml --early $(ENGINE)/place/ixe_engine.def --out $(BUILD)/signoff-early/ixe_engine

picture: runs/ixe_engine_place.png

runs/ixe_engine_place.png: $(ENGINE)/place/ixe_engine.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE)/place/ixe_engine.def PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(ENGINE)/place/picture.log 2>&1

# ============================================================================
# Cluster top: synthesis with the engine partition as a hardened block
# ============================================================================

CLUSTER     := $(BUILD)/macoma_ixe
CLUSTER_RTL := $(call design_files,macoma_ixe)
CLUSTER_SDC := constraints/macoma_ixe.func.sdc constraints/macoma_ixe.shift.sdc constraints/macoma_ixe.common.sdc

# The partition's abstract and timing views. PARTITION_VIEWS may name another
# folder with the same files, such as views written from an earlier stage.
PARTITION_VIEWS ?= $(ENGINE)/handoff
CLUSTER_VIEWS   := $(PARTITION_VIEWS)/ixe_engine.lef $(foreach corner,ss ff,$(PARTITION_VIEWS)/ixe_engine_$(corner).lib)

# The decoder and its registers stay clocked in every state.
CLUSTER_UNGATED := 'u_cmd_decode.*' 'u_reset_ctl.*'

.PHONY: synth_top

synth_top: $(CLUSTER)/synth/macoma_ixe.v

$(CLUSTER)/synth/key: FORCE
	$(call content_key,$(CLUSTER_RTL) $(CLUSTER_SDC) $(PARTITION_VIEWS)/ixe_engine_ss.lib tools/synth.tcl tools/tools.mk,$(CLUSTER_UNGATED))

$(CLUSTER)/synth/macoma_ixe.v: $(CLUSTER)/synth/key
	@echo "synthesis of macoma_ixe, ixe_engine as a hardened block"
	@time $(call synthesize,macoma_ixe,constraints/macoma_ixe.func.sdc,$(@D),,$(CLUSTER_RTL),ixe_engine,$(PARTITION_VIEWS)/ixe_engine_ss.lib,$(CLUSTER_UNGATED))
	@cat $(@D)/vt_share.txt

# ============================================================================
# Cluster top: floorplan, placement, clock tree and routing
# ============================================================================

CLUSTER_FLOW   := $(wildcard flow/common/*.tcl) flow/macoma_ixe/setup.tcl
CLUSTER_RUN    = BUILD_DIR=$(CLUSTER) PARTITION_VIEWS=$(PARTITION_VIEWS)

.PHONY: floorplan_top place_top clock_top route_top early_top picture_top

floorplan_top: $(CLUSTER)/floorplan/macoma_ixe.odb
place_top:     $(CLUSTER)/place/macoma_ixe.odb
clock_top:     $(CLUSTER)/clock/macoma_ixe.odb
route_top:     $(CLUSTER)/route/macoma_ixe.odb

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(CLUSTER)/floorplan/key: $(CLUSTER)/synth/macoma_ixe.v FORCE
	$(call content_key,$< $(CLUSTER_VIEWS) $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/floorplan.tcl flow/macoma_ixe/pdn.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/floorplan/macoma_ixe.odb: $(CLUSTER)/floorplan/key
	@echo "floorplan of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/floorplan.tcl,$(@D)/floorplan.log) || { tail -5 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/start.txt

# ----------------------------------------------------------------------------
# Port buffers, scan segments and placement
# ----------------------------------------------------------------------------
$(CLUSTER)/place/key: $(CLUSTER)/floorplan/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/place.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/place/macoma_ixe.odb: $(CLUSTER)/place/key
	@echo "placement of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/place.tcl,$(@D)/place.log) || { tail -5 $(@D)/place.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
$(CLUSTER)/clock/key: $(CLUSTER)/place/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/clock.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/clock/macoma_ixe.odb: $(CLUSTER)/clock/key
	@echo "clock tree of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/clock.tcl,$(@D)/clock.log) || { tail -5 $(@D)/clock.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
$(CLUSTER)/route/key: $(CLUSTER)/clock/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/route.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/route/macoma_ixe.odb: $(CLUSTER)/route/key
	@echo "routing of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/route.tcl,$(@D)/route.log) || { tail -5 $(@D)/route.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Early sign-off and pictures
# ----------------------------------------------------------------------------
early_top: $(CLUSTER)/place/macoma_ixe.odb
	signoff run signoff/macoma_ixe.toml --early $(CLUSTER)/place/macoma_ixe.def --out $(BUILD)/signoff-early/macoma_ixe

picture_top: runs/macoma_ixe_floorplan.png runs/macoma_ixe_route.png

runs/macoma_ixe_floorplan.png: $(CLUSTER)/floorplan/macoma_ixe.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/floorplan/macoma_ixe.def PICTURE_LEFS=$(PARTITION_VIEWS)/ixe_engine.lef PICTURE_RESOLUTION=1.2 PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(CLUSTER)/floorplan/picture.log 2>&1

runs/macoma_ixe_route.png: $(CLUSTER)/route/macoma_ixe.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/route/macoma_ixe.def PICTURE_LEFS=$(PARTITION_VIEWS)/ixe_engine.lef PICTURE_RESOLUTION=1.2 PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(CLUSTER)/route/picture.log 2>&1

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash .ci/checks.sh
