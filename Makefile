# ============================================================================
# Makefile : Macoma-IXE build, flow and check targets
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD               := build

include tools/tools.mk

# The stage of each level that the views, checks and sign-off read
ENGINE_SIGNED  ?= eco
CLUSTER_SIGNED ?= eco

# Each level's build folder. Rules name them in their prerequisites, which
# make expands as it reads each rule, so they stand ahead of every rule.
ENGINE  := $(BUILD)/ixe_engine
CLUSTER := $(BUILD)/macoma_ixe

# A stage's key holds the hashes of its inputs and settings. It is rewritten
# only when that content changes, so a stage reruns on new content alone and
# never for a newer date.
# $(call content_key,files,settings)
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call design_value,design,keys): a value of the design's description, lists joined by spaces
design_value = $(shell python3 -c 'import json; value = json.load(open("designs/$(1).json"))$(2); print(" ".join(value) if isinstance(value, list) else value)')
design_files = $(call design_value,$(1),["files"])

comma := ,
space := $(subst ,, )

.PHONY: FORCE

# ============================================================================
# Engine partition: synthesis, floorplan and placement
# ============================================================================

ENGINE_RTL        := $(call design_files,ixe_engine)
ENGINE_SDC        := constraints/ixe_engine.func.sdc constraints/ixe_engine.shift.sdc constraints/ixe_engine.common.sdc
ENGINE_FLOW       := $(wildcard flow/common/*.tcl) flow/ixe_engine/setup.tcl
BLOCK_WIDTH       ?= 4
ENGINE_PARAMETERS := BLOCK_WIDTH=$(BLOCK_WIDTH)

.PHONY: synth floorplan place clock route final eco handoff clock_report equivalence check_floorplan early picture block_widths

synth:     $(ENGINE)/synth/ixe_engine.v
floorplan: $(ENGINE)/floorplan/ixe_engine.odb
place:     $(ENGINE)/place/ixe_engine.odb
clock:     $(ENGINE)/clock/ixe_engine.odb
route:     $(ENGINE)/route/ixe_engine.odb
final:     $(ENGINE)/final/ixe_engine.gds
eco:       $(ENGINE)/eco/ixe_engine.gds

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

# The parasitics that later steps read are extracted from the DEF by the open
# extractor with sign-off's rules and via values. The router's own extraction
# reads about 10% more wire capacitance and is kept for the stage reports.
# $(call extract,def,spef,partition abstract,log)
extract = PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" \
    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }

$(ENGINE)/final/key: $(ENGINE)/route/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/final.tcl flow/extract.tcl flow/platform.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/final/ixe_engine.odb: $(ENGINE)/final/key
	@echo "filler cells and final database of ixe_engine"
	@time BUILD_DIR=$(ENGINE) $(call layout,flow/ixe_engine/final.tcl,$(@D)/final.log) || { tail -5 $(@D)/final.log; exit 1; }
	@$(call extract,$(@D)/ixe_engine.def,$(@D)/ixe_engine.spef,,$(@D)/extract.log)
	@cat $(@D)/report.txt

$(ENGINE)/final/ixe_engine.gds: $(ENGINE)/final/ixe_engine.odb flow/gds.py
	$(call stream,$(<D)/ixe_engine.def,$@) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# ECO round on the routed database
# ----------------------------------------------------------------------------
# The round times the final layout by its extracted parasitics.
$(ENGINE)/eco/key: $(ENGINE)/final/ixe_engine.odb FORCE
	$(call content_key,$< $(<D)/ixe_engine.spef $(ENGINE_SDC) $(ENGINE_FLOW) flow/ixe_engine/eco.tcl flow/extract.tcl flow/platform.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(ENGINE)/eco/ixe_engine.odb: $(ENGINE)/eco/key
	@echo "ECO round of ixe_engine"
	@time BUILD_DIR=$(ENGINE) ECO_SPEF=$(ENGINE)/final/ixe_engine.spef \
	    $(call layout,flow/ixe_engine/eco.tcl,$(@D)/eco.log) || { tail -5 $(@D)/eco.log; exit 1; }
	@$(call extract,$(@D)/ixe_engine.def,$(@D)/ixe_engine.spef,,$(@D)/extract.log)
	@grep "^eco:" $(@D)/eco.log
	@cat $(@D)/report.txt

$(ENGINE)/eco/ixe_engine.gds: $(ENGINE)/eco/ixe_engine.odb flow/gds.py
	$(call stream,$(<D)/ixe_engine.def,$@) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views of the signed-off layouts
# ----------------------------------------------------------------------------
# Each timing view is written in a session of its own corner. ASAP7 has one
# set of extraction rules, so the three SPEF files of a level are one
# extraction. The SDC of each mode is written by the timer from the layout
# flow's constraints, with the port budgets as numbers. The cluster's paths
# are spelled out here because its variables are set further down.
HANDOFF         := $(ENGINE)/handoff
CLUSTER_HANDOFF := $(BUILD)/macoma_ixe/handoff
HANDOFF_MODES   := func shift
ENGINE_VIEWS    := $(HANDOFF)/ixe_engine.gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ixe_engine.$(mode).sdc)
CLUSTER_HANDOFF_VIEWS := $(CLUSTER_HANDOFF)/macoma_ixe.gds $(foreach mode,$(HANDOFF_MODES),$(CLUSTER_HANDOFF)/macoma_ixe.$(mode).sdc)

.PHONY: handoff_engine handoff_cluster handoff_fault

# handoff_engine needs the partition's layout alone, which is what the
# cluster's flow reads.
handoff: handoff_engine handoff_cluster
handoff_engine: $(HANDOFF)/read_back.txt
handoff_cluster: $(CLUSTER_HANDOFF)/read_back.txt $(CLUSTER_HANDOFF)/port_timing.txt

# $(call engine_views,level folder,stage), the GDS as the target
define engine_views
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	    CORNERS=$$corner VIEW_STAGE=$(2) BUILD_DIR=$(1) \
	    $(call layout_session,flow/ixe_engine/views.tcl,$(@D)/views_$$corner.log) || { tail -3 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@rm -f $(@D)/ixe_engine.common.sdc
	@cp $(<D)/ixe_engine.v $(@D)/
	@for corner in ss tt ff; do cp $(<D)/ixe_engine.spef $(@D)/ixe_engine_$$corner.spef; done
	@cp $< $@
	@ls $(@D) | grep -v log
endef

$(HANDOFF)/ixe_engine.gds: $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.gds flow/ixe_engine/views.tcl constraints/ixe_engine.views.sdc
	$(call engine_views,$(ENGINE),$(ENGINE_SIGNED))

# The abstract, timing views and netlist come with the GDS
$(addprefix $(HANDOFF)/,ixe_engine.lef ixe_engine.v $(foreach corner,ss tt ff,ixe_engine_$(corner).lib ixe_engine_$(corner).spef)): $(HANDOFF)/ixe_engine.gds ;

# $(call constraints_view,design,mode,netlist,parasitics,partition timing views)
constraints_view = VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_NETLIST=$(3) VIEW_SPEF=$(4) VIEW_PARTITION_VIEW=$(5) VIEW_SDC=$@ \
    $(call layout_session,flow/constraints_view.tcl,$(@D)/constraints_$(2).log) || { tail -3 $(@D)/constraints_$(2).log; exit 1; }

$(HANDOFF)/ixe_engine.%.sdc: $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.gds flow/constraints_view.tcl flow/platform.tcl constraints/ixe_engine.%.sdc constraints/ixe_engine.common.sdc
	@mkdir -p $(@D)
	@$(call constraints_view,ixe_engine,$*,$(<D)/ixe_engine.v,$(<D)/ixe_engine.spef,)
	@tail -1 $(@D)/constraints_$*.log

# ----------------------------------------------------------------------------
# Cluster views, the partitions' netlist and parasitics beside its own
# ----------------------------------------------------------------------------
# $(call cluster_views,level variables,stage,partition's hand-off folder), the
# GDS as the target
define cluster_views
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(2) $(1) \
	    $(call layout_session,flow/macoma_ixe/views.tcl,$(@D)/views_$$corner.log) || { tail -3 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@tail -1 $(@D)/views_SS.log
	@cp $(<D)/macoma_ixe.v $(3)/ixe_engine.v $(@D)/
	@for corner in ss tt ff; do \
	    cp $(<D)/macoma_ixe.spef $(@D)/macoma_ixe_$$corner.spef; \
	    cp $(3)/ixe_engine_$$corner.spef $(@D)/; \
	done
	@cp $< $@
	@ls $(@D) | grep -v log
endef

$(CLUSTER_HANDOFF)/macoma_ixe.gds: $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.gds $(HANDOFF)/ixe_engine.gds flow/macoma_ixe/views.tcl constraints/macoma_ixe.views.sdc flow/platform.tcl
	$(call cluster_views,$(CLUSTER_RUN),$(CLUSTER_SIGNED),$(HANDOFF))

$(addprefix $(CLUSTER_HANDOFF)/,macoma_ixe.lef macoma_ixe.v ixe_engine.v \
    $(foreach corner,ss tt ff,macoma_ixe_$(corner).lib macoma_ixe_$(corner).spef ixe_engine_$(corner).spef)): $(CLUSTER_HANDOFF)/macoma_ixe.gds ;

$(CLUSTER_HANDOFF)/macoma_ixe.%.sdc: $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.gds flow/constraints_view.tcl flow/platform.tcl constraints/macoma_ixe.%.sdc constraints/macoma_ixe.common.sdc
	@mkdir -p $(@D)
	@$(call constraints_view,macoma_ixe,$*,$(<D)/macoma_ixe.v,$(<D)/macoma_ixe.spef,$(CLUSTER_PARTITION)/ixe_engine)
	@tail -1 $(@D)/constraints_$*.log

# ----------------------------------------------------------------------------
# Views read back by the tools that use them
# ----------------------------------------------------------------------------
# The netlist, parasitics and each mode's SDC are read by the timer, the
# abstract by the layout tool, the timing models by the timer again and the
# GDS by the layout viewer that merges it.
# Every port must have a pin in the abstract and in each model, with setup
# and hold checks on an input and a clock-to-output arc on an output, unless
# no path of the functional mode runs through it in the netlist either
# (scan_en held at 0, an unused input, an output tied to a constant).
# $(call read_back,design,views,out,partition,instances,supply layers,blocks in the GDS)
define read_back
	@rm -rf $(3) && mkdir -p $(3); \
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	    CHECK_STEP=netlist CHECK_MODE=$$mode CHECK_DESIGN=$(1) CHECK_VIEWS=$(2) CHECK_PARTITION=$(4) \
	    CHECK_PARTITION_INSTANCES="$(5)" CHECK_PORTS=$(3)/ports.tsv CHECK_REPORT=$(3)/netlist_$$mode.txt \
	        $(call layout_session,flow/check_views.tcl,$(3)/netlist_$$mode.log) || status=1; \
	done; \
	CHECK_STEP=models CHECK_DESIGN=$(1) CHECK_VIEWS=$(2) CHECK_PARTITION=$(4) CHECK_PARTITION_INSTANCES= \
	CHECK_SUPPLY_LAYERS="$(6)" CHECK_PORTS=$(3)/ports.tsv CHECK_REPORT=$(3)/models.txt \
	    $(call layout_session,flow/check_views.tcl,$(3)/models.log) || status=1; \
	$(PYTHON_EXE) flow/check_gds.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --top $(1) $(addprefix --child ,$(7)) \
	    --report $(3)/layout.txt > $(3)/layout.log 2>&1 || status=1; \
	cat $(addprefix $(3)/,$(foreach mode,$(HANDOFF_MODES),netlist_$(mode).txt) models.txt layout.txt) > $(3)/read_back.txt 2>/dev/null; \
	grep -h "^Error" $(3)/*.log; \
	cut -c1-240 $(3)/read_back.txt; \
	test $$status = 0 && ! grep -q "^FAIL" $(3)/read_back.txt
endef

$(HANDOFF)/read_back.txt: $(ENGINE_VIEWS) flow/check_views.tcl flow/platform.tcl flow/check_gds.py
	$(call read_back,ixe_engine,$(HANDOFF),$(HANDOFF)/read_back,,,M6,fakeram7_64x256=5)
	@cp $(HANDOFF)/read_back/read_back.txt $@

$(CLUSTER_HANDOFF)/read_back.txt: $(CLUSTER_HANDOFF_VIEWS) flow/check_views.tcl flow/platform.tcl flow/check_gds.py
	$(call read_back,macoma_ixe,$(CLUSTER_HANDOFF),$(CLUSTER_HANDOFF)/read_back,ixe_engine,$(PARTITIONS),M8 M9,ixe_engine=8)
	@cp $(CLUSTER_HANDOFF)/read_back/read_back.txt $@

# Views with a pin or the clock removed, and the partition's GDS in place of
# the cluster's, must fail the read-back, and the model without the pin must
# fail the port timing.
HANDOFF_FAULT := $(BUILD)/handoff_fault

handoff_fault: $(CLUSTER_HANDOFF_VIEWS) tests/cases/views_pin_removed.sed
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/views
	@for file in $(CLUSTER_HANDOFF)/*.{v,lef,lib,spef,sdc,gds}; do ln -s $$(realpath $$file) $(HANDOFF_FAULT)/views/; done
	@for file in macoma_ixe.lef macoma_ixe_ss.lib macoma_ixe.shift.sdc; do \
	    rm $(HANDOFF_FAULT)/views/$$file; sed -f tests/cases/views_pin_removed.sed $(CLUSTER_HANDOFF)/$$file > $(HANDOFF_FAULT)/views/$$file; \
	done
	ln -sfn $$(realpath $(HANDOFF)/ixe_engine.gds) $(HANDOFF_FAULT)/views/macoma_ixe.gds
	-$(call read_back,macoma_ixe,$(HANDOFF_FAULT)/views,$(HANDOFF_FAULT)/read_back,ixe_engine,$(PARTITIONS),M8 M9,ixe_engine=8)
	@grep -q "^FAIL abstract macoma_ixe.lef" $(HANDOFF_FAULT)/read_back/read_back.txt \
	    && grep -q "^FAIL model macoma_ixe_ss.lib" $(HANDOFF_FAULT)/read_back/read_back.txt \
	    && grep -q "^FAIL constraints macoma_ixe.shift.sdc" $(HANDOFF_FAULT)/read_back/read_back.txt \
	    && grep -q "^FAIL layout macoma_ixe.gds" $(HANDOFF_FAULT)/read_back/read_back.txt \
	    && echo "PASS the read-back fails on the abstract, the SS model, the shift SDC and the GDS" \
	    || { echo "FAIL the read-back passed a broken view"; exit 1; }
	-$(call port_timing,$(HANDOFF_FAULT)/views,$(HANDOFF_FAULT)/port_timing,SS)
	@grep -q "timed on one side only cmd_valid" $(HANDOFF_FAULT)/port_timing/SS.summary \
	    && echo "PASS the port timing fails on the SS model without cmd_valid" \
	    || { echo "FAIL the port timing passed the SS model without cmd_valid"; exit 1; }

# ----------------------------------------------------------------------------
# Port timing of the cluster model against flat timing
# ----------------------------------------------------------------------------
# Both sides are timed with the views' constraints, ideal input slews and
# 10 fF on every output: the flat cluster with each partition's netlist and
# parasitics, and one instance of the model's cell.
# $(call port_timing,views,out,corners)
define port_timing
	@mkdir -p $(2)
	@for corner in $(3); do for side in flat model; do \
	    PORT_SIDE=$$side PORT_CORNER=$$corner PORT_VIEWS=$(1) PORT_OUT=$(2) PORT_PARTITION_INSTANCES="$(PARTITIONS)" \
	        $(call layout_session,flow/macoma_ixe/port_timing.tcl,$(2)/$$side.$$corner.log) \
	        || { tail -3 $(2)/$$side.$$corner.log; exit 1; }; \
	done; done
endef

$(CLUSTER_HANDOFF)/port_timing.txt: $(CLUSTER_HANDOFF_VIEWS) flow/macoma_ixe/port_timing.tcl flow/platform.tcl
	$(call port_timing,$(CLUSTER_HANDOFF),$(@D)/port_timing,SS FF)
	@cat $(@D)/port_timing/SS.summary $(@D)/port_timing/FF.summary > $@
	@cat $@

# ----------------------------------------------------------------------------
# Insertion delay, skew and clock slew by corner
# ----------------------------------------------------------------------------
CLOCK_STAGE ?= eco

clock_report: $(ENGINE)/$(CLOCK_STAGE)/ixe_engine.odb
	@for corner in SS TT FF; do \
	    CORNERS=$$corner BUILD_DIR=$(ENGINE) CLOCK_DB=$< CLOCK_REPORT=$(<D)/clock_$$corner.txt \
	    $(if $(wildcard $(<D)/ixe_engine.spef),CLOCK_SPEF=$(<D)/ixe_engine.spef) \
	    $(call layout_session,flow/clock_report.tcl,$(<D)/clock_$$corner.log) || { tail -3 $(<D)/clock_$$corner.log; exit 1; }; \
	done
	@paste $(<D)/clock_SS.txt $(<D)/clock_TT.txt $(<D)/clock_FF.txt | awk -F'\t' '{ printf "%-60s %-60s %s\n", $$1, $$2, $$3 }'

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist, scan held off
# ----------------------------------------------------------------------------
EQUIVALENCE := $(ENGINE)/equivalence

# The job of a layout's netlist, scan held off, against a reference of the RTL
# $(call equivalence_layout,database,folder)
define equivalence_layout
	@rm -rf $(2)/inputs $(2)/equivalence.log && mkdir -p $(2)/inputs
	@cp -r $(ENGINE)/synth/hints $(2)/inputs/hints
	$(call synthesis_reference,ixe_engine,$(2)/inputs/reference.v,scan_out,$(ENGINE_PARAMETERS),$(ENGINE_RTL))
	BUILD_DIR=$(ENGINE) UNSCANNED_DB=$(1) UNSCANNED=$(2)/inputs/layout.v \
	    $(call layout_session,flow/ixe_engine/unscanned.tcl,$(2)/unscanned.log)
	$(call equivalence_job,$(2)/job.yaml,inputs/reference.v,inputs/layout.v,ixe_engine,inputs/hints,scan_en=0)
endef

equivalence: $(EQUIVALENCE)/pass

$(EQUIVALENCE)/key: $(ENGINE)/place/ixe_engine.odb FORCE
	$(call content_key,$< $(ENGINE_RTL) flow/ixe_engine/unscanned.tcl tools/equivalence_job.tcl tools/tools.mk,$(ENGINE_PARAMETERS))

$(EQUIVALENCE)/pass: $(EQUIVALENCE)/key
	@rm -f $@
	$(call equivalence_layout,$(ENGINE)/place/ixe_engine.odb,$(@D))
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

picture: runs/ixe_engine_place.png runs/ixe_engine_route.png

runs/ixe_engine_place.png: $(ENGINE)/place/ixe_engine.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE)/place/ixe_engine.def PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(ENGINE)/place/picture.log 2>&1

runs/ixe_engine_route.png: $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.def PICTURE=$@ PICTURE_RESOLUTION=0.45 \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(ENGINE)/$(ENGINE_SIGNED)/picture.log 2>&1

# ============================================================================
# Cluster top: synthesis with the engine partition as a hardened block
# ============================================================================

CLUSTER_RTL := $(call design_files,macoma_ixe)
CLUSTER_SDC := constraints/macoma_ixe.func.sdc constraints/macoma_ixe.shift.sdc constraints/macoma_ixe.common.sdc

# The partition's hand-off views. PARTITION_VIEWS may name another folder
# with the same files, such as views written from an earlier stage. The
# cluster works on its own copy, whose abstract leaves only the M6 bands open
# over the partition.
PARTITION_VIEWS ?= $(ENGINE)/handoff
CLUSTER_PARTITION := $(CLUSTER)/views
CLUSTER_VIEWS     := $(CLUSTER_PARTITION)/ixe_engine.lef $(foreach corner,ss tt ff,$(CLUSTER_PARTITION)/ixe_engine_$(corner).lib)

$(CLUSTER_PARTITION)/ixe_engine.lef: $(PARTITION_VIEWS)/ixe_engine.lef flow/macoma_ixe/partition_view.tcl
	@mkdir -p $(@D)
	tclsh flow/macoma_ixe/partition_view.tcl $< $@

$(CLUSTER_PARTITION)/ixe_engine_%.lib: $(PARTITION_VIEWS)/ixe_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The decoder and its registers stay clocked in every state.
CLUSTER_UNGATED := 'u_cmd_decode.*' 'u_reset_ctl.*'

.PHONY: synth_top

synth_top: $(CLUSTER)/synth/macoma_ixe.v

$(CLUSTER)/synth/key: $(CLUSTER_VIEWS) FORCE
	$(call content_key,$(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_PARTITION)/ixe_engine_ss.lib tools/synth.tcl tools/tools.mk,$(CLUSTER_UNGATED))

$(CLUSTER)/synth/macoma_ixe.v: $(CLUSTER)/synth/key
	@echo "synthesis of macoma_ixe, ixe_engine as a hardened block"
	@time $(call synthesize,macoma_ixe,constraints/macoma_ixe.func.sdc,$(@D),,$(CLUSTER_RTL),ixe_engine,$(CLUSTER_PARTITION)/ixe_engine_ss.lib,$(CLUSTER_UNGATED))
	@cat $(@D)/vt_share.txt

# ============================================================================
# Cluster top: floorplan, placement, clock tree and routing
# ============================================================================

CLUSTER_FLOW   := $(wildcard flow/common/*.tcl) flow/macoma_ixe/setup.tcl
CLUSTER_RUN     = BUILD_DIR=$(CLUSTER) PARTITION_VIEWS=$(CLUSTER_PARTITION)

.PHONY: floorplan_top place_top clock_top route_top final_top eco_top gds_top early_top picture_top

floorplan_top: $(CLUSTER)/floorplan/macoma_ixe.odb
place_top:     $(CLUSTER)/place/macoma_ixe.odb
clock_top:     $(CLUSTER)/clock/macoma_ixe.odb
route_top:     $(CLUSTER)/route/macoma_ixe.odb
final_top:     $(CLUSTER)/final/macoma_ixe.gds
eco_top:       $(CLUSTER)/eco/macoma_ixe.gds
gds_top:       $(CLUSTER)/eco/macoma_ixe.gds

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(CLUSTER)/floorplan/key: $(CLUSTER)/synth/macoma_ixe.v FORCE
	$(call content_key,$< $(CLUSTER_VIEWS) $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/floorplan.tcl flow/macoma_ixe/pdn.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/floorplan/macoma_ixe.odb: $(CLUSTER)/floorplan/key
	@echo "floorplan of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/floorplan.tcl,$(@D)/floorplan.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/start.txt

# ----------------------------------------------------------------------------
# Port buffers, scan segments and placement
# ----------------------------------------------------------------------------
$(CLUSTER)/place/key: $(CLUSTER)/floorplan/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/place.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/place/macoma_ixe.odb: $(CLUSTER)/place/key
	@echo "placement of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/place.tcl,$(@D)/place.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/place.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
$(CLUSTER)/clock/key: $(CLUSTER)/place/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/clock.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/clock/macoma_ixe.odb: $(CLUSTER)/clock/key
	@echo "clock tree of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/clock.tcl,$(@D)/clock.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/clock.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
$(CLUSTER)/route/key: $(CLUSTER)/clock/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/route.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/route/macoma_ixe.odb: $(CLUSTER)/route/key
	@echo "routing of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/route.tcl,$(@D)/route.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/route.log; exit 1; }
	@cat $(@D)/report.txt

# ----------------------------------------------------------------------------
# Filler cells, final database and GDS with the partitions merged
# ----------------------------------------------------------------------------
# $(call stream_top,def,gds[,partition abstract folder,partition GDS folder])
stream_top = $(PYTHON_EXE) flow/gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(addprefix --lef ,$(CELL_LEF) $(or $(3),$(CLUSTER_PARTITION))/ixe_engine.lef) \
    $(addprefix --cells ,$(or $(4),$(PARTITION_VIEWS))/ixe_engine.gds $(CELL_GDS)) --out $(2)

$(CLUSTER)/final/key: $(CLUSTER)/route/macoma_ixe.odb FORCE
	$(call content_key,$< $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/final.tcl flow/extract.tcl flow/platform.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/final/macoma_ixe.odb: $(CLUSTER)/final/key
	@echo "filler cells and final database of macoma_ixe"
	@time $(CLUSTER_RUN) $(call layout,flow/macoma_ixe/final.tcl,$(@D)/final.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/final.log; exit 1; }
	@$(call extract,$(@D)/macoma_ixe.def,$(@D)/macoma_ixe.spef,$(CLUSTER_PARTITION)/ixe_engine.lef,$(@D)/extract.log)
	@cat $(@D)/report.txt

$(CLUSTER)/final/macoma_ixe.gds: $(CLUSTER)/final/macoma_ixe.odb $(PARTITION_VIEWS)/ixe_engine.gds flow/gds.py
	$(call stream_top,$(<D)/macoma_ixe.def,$@) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# ECO round on the final database
# ----------------------------------------------------------------------------
# The round times the final layout by its extracted parasitics.
$(CLUSTER)/eco/key: $(CLUSTER)/final/macoma_ixe.odb FORCE
	$(call content_key,$< $(<D)/macoma_ixe.spef $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/macoma_ixe/eco.tcl flow/extract.tcl flow/platform.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl))

$(CLUSTER)/eco/macoma_ixe.odb: $(CLUSTER)/eco/key
	@echo "ECO round of macoma_ixe"
	@time $(CLUSTER_RUN) ECO_SPEF=$(CLUSTER)/final/macoma_ixe.spef \
	    $(call layout,flow/macoma_ixe/eco.tcl,$(@D)/eco.log,$(CLUSTER_ALLOWED)) || { tail -5 $(@D)/eco.log; exit 1; }
	@$(call extract,$(@D)/macoma_ixe.def,$(@D)/macoma_ixe.spef,$(CLUSTER_PARTITION)/ixe_engine.lef,$(@D)/extract.log)
	@grep "^eco:" $(@D)/eco.log
	@cat $(@D)/report.txt

$(CLUSTER)/eco/macoma_ixe.gds: $(CLUSTER)/eco/macoma_ixe.odb $(PARTITION_VIEWS)/ixe_engine.gds flow/gds.py
	$(call stream_top,$(<D)/macoma_ixe.def,$@) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# Bump feed points of the sign-off configuration
# ----------------------------------------------------------------------------
# Rewrites the [power] sources of signoff/macoma_ixe.toml from the bump plan
# and the M9 straps of the routed layout.
.PHONY: bumps_top

bumps_top: $(CLUSTER)/final/macoma_ixe.odb
	tclsh flow/macoma_ixe/bumps.tcl $(CLUSTER)/final/macoma_ixe.def signoff/macoma_ixe.toml

# ----------------------------------------------------------------------------
# Early sign-off and pictures
# ----------------------------------------------------------------------------
early_top: $(CLUSTER)/place/macoma_ixe.odb
	signoff run signoff/macoma_ixe.toml --early $(CLUSTER)/place/macoma_ixe.def --out $(BUILD)/signoff-early/macoma_ixe

picture_top: runs/macoma_ixe_floorplan.png runs/macoma_ixe_route.png

runs/macoma_ixe_floorplan.png: $(CLUSTER)/floorplan/macoma_ixe.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/floorplan/macoma_ixe.def PICTURE_LEFS=$(CLUSTER_PARTITION)/ixe_engine.lef PICTURE_RESOLUTION=1.2 PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(CLUSTER)/floorplan/picture.log 2>&1

runs/macoma_ixe_route.png: $(CLUSTER)/route/macoma_ixe.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/route/macoma_ixe.def PICTURE_LEFS=$(CLUSTER_PARTITION)/ixe_engine.lef PICTURE_RESOLUTION=1.2 PICTURE=$@ \
	    openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(CLUSTER)/route/picture.log 2>&1

# ----------------------------------------------------------------------------
# Layout studies: cells by kind, congestion by region, extraction agreement
# ----------------------------------------------------------------------------
.PHONY: cell_census congestion_map parasitics_agreement

# Cells of the cluster top at each stage, by the step that added them
cell_census: $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.odb flow/cell_census.py
	python3 flow/cell_census.py $(addprefix --lef ,$(filter %_1x_220121a.lef,$(CELL_LEF))) --skip ixe_engine --skip 'FILL.*' \
	    $(foreach stage,place clock route eco,$(stage)=$(CLUSTER)/$(stage)/macoma_ixe.def) | tee $(CLUSTER)/eco/cell_census.txt

# Global-route overflow by region, before and after the repair on global
# routes, and the picture of the first
congestion_map: runs/macoma_ixe_congestion.png

runs/macoma_ixe_congestion.png: $(CLUSTER)/route/macoma_ixe.odb flow/congestion_map.py
	python3 flow/congestion_map.py --def $(CLUSTER)/route/macoma_ixe.def --lef $(CLUSTER_PARTITION)/ixe_engine.lef \
	    --png $@ $(CLUSTER)/route/congestion.rpt | tee $(CLUSTER)/route/congestion_regions.txt
	python3 flow/congestion_map.py --def $(CLUSTER)/route/macoma_ixe.def --lef $(CLUSTER_PARTITION)/ixe_engine.lef \
	    $(CLUSTER)/route/congestion_repaired.rpt | tee $(CLUSTER)/route/congestion_repaired_regions.txt

# The 100 worst setup and hold ends of each level's ECO layout on the
# router's extraction and again on the extraction that later steps read
AGREE_COUNT ?= 100

parasitics_agreement: $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.odb $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.odb flow/parasitics_agreement.tcl
	AGREE_LEVEL=ixe_engine AGREE_DB=$(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.odb AGREE_COUNT=$(AGREE_COUNT) \
	AGREE_FIRST=$(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.router.spef AGREE_SECOND=$(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.spef \
	AGREE_OUT=$(ENGINE)/$(ENGINE_SIGNED)/agreement.tsv BUILD_DIR=$(ENGINE) \
	    $(call layout_session,flow/parasitics_agreement.tcl,$(ENGINE)/$(ENGINE_SIGNED)/agreement.log) || { tail -5 $(ENGINE)/$(ENGINE_SIGNED)/agreement.log; exit 1; }
	AGREE_LEVEL=macoma_ixe AGREE_DB=$(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.odb AGREE_COUNT=$(AGREE_COUNT) \
	AGREE_FIRST=$(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.router.spef AGREE_SECOND=$(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.spef \
	AGREE_OUT=$(CLUSTER)/$(CLUSTER_SIGNED)/agreement.tsv $(CLUSTER_RUN) \
	    $(call layout_session,flow/parasitics_agreement.tcl,$(CLUSTER)/$(CLUSTER_SIGNED)/agreement.log) || { tail -5 $(CLUSTER)/$(CLUSTER_SIGNED)/agreement.log; exit 1; }
	@grep -h "^agreement" $(ENGINE)/$(ENGINE_SIGNED)/agreement.log $(CLUSTER)/$(CLUSTER_SIGNED)/agreement.log

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash .ci/checks.sh

# ============================================================================
# Power: full-load, partial and idle runs on the netlists
# ============================================================================

POWER      := $(BUILD)/power
POWER_RUNS := workload partial idle
POWER_BENCH = tb/models/fakeram7_64x256.sv tb/ixe_model_pkg.sv tb/ixe_agent_pkg.sv tb/tb_macoma_ixe.sv

# The netlist of each level's latest finished stage, whose netlist and layout
# both exist, with the parasitics of its routed layout (the ECO stage's, or
# else the final stage's) or else estimated from the layout of the same stage
power_stage = $(firstword $(foreach stage,eco final route clock place,$(if $(and $(wildcard $(1)/$(stage)/$(2).v),$(wildcard $(1)/$(stage)/$(2).odb)),$(stage))) synth)
ENGINE_STAGE   := $(call power_stage,$(ENGINE),ixe_engine)
CLUSTER_STAGE  := $(call power_stage,$(CLUSTER),macoma_ixe)
POWER_ENGINE   := $(ENGINE)
POWER_CLUSTER  := $(CLUSTER)
ENGINE_SPEF    := $(firstword $(wildcard $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.spef $(ENGINE)/eco/ixe_engine.spef $(ENGINE)/final/ixe_engine.spef))
CLUSTER_SPEF   := $(firstword $(wildcard $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.spef $(CLUSTER)/eco/macoma_ixe.spef $(CLUSTER)/final/macoma_ixe.spef))
ENGINE_LAYOUT  := $(wildcard $(POWER_ENGINE)/$(ENGINE_STAGE)/ixe_engine.odb)
CLUSTER_LAYOUT := $(wildcard $(POWER_CLUSTER)/$(CLUSTER_STAGE)/macoma_ixe.odb)

.PHONY: power power_fault

power power_fault: TOOL_THREADS = 4

power: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/power.json)
	python3 signoff/scripts/power_ratios.py --limits signoff/ixe_engine.limits.toml --out $(POWER)/summary.txt $(POWER)

# ----------------------------------------------------------------------------
# Netlists, parasitics and cell models, copied once for all three runs
# ----------------------------------------------------------------------------
# $(call power_wires,level,extracted,placed)
power_wires = $(if $(2),cp $(2) $(POWER)/inputs/$(1).spef,$(if $(3),\
    POWER_LAYOUT=$(3) POWER_SDC=constraints/$(1).func.sdc POWER_SPEF=$(POWER)/inputs/$(1).spef \
    $(call layout_session,signoff/scripts/power_parasitics.tcl,$(POWER)/inputs/$(1).parasitics.log),true))
power_wires_source = $(or $(2),$(if $(3),estimated from $(3),none (pin loads only)))

$(POWER)/inputs/key: FORCE
	$(call content_key,$(POWER_ENGINE)/$(ENGINE_STAGE)/ixe_engine.v $(POWER_CLUSTER)/$(CLUSTER_STAGE)/macoma_ixe.v \
	    $(ENGINE_SPEF) $(CLUSTER_SPEF) $(ENGINE_LAYOUT) $(CLUSTER_LAYOUT))

$(POWER)/inputs/sources.f: $(POWER)/inputs/key signoff/scripts/power_parasitics.tcl flow/platform.tcl
	rm -f $(@D)/*.spef
	cp $(POWER_ENGINE)/$(ENGINE_STAGE)/ixe_engine.v $(POWER_CLUSTER)/$(CLUSTER_STAGE)/macoma_ixe.v $(@D)/
	$(call power_wires,ixe_engine,$(ENGINE_SPEF),$(ENGINE_LAYOUT))
	$(call power_wires,macoma_ixe,$(CLUSTER_SPEF),$(CLUSTER_LAYOUT))
	tclsh signoff/scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(@D)/cells.v
	{ echo "partition netlist   $(POWER_ENGINE)/$(ENGINE_STAGE)/ixe_engine.v"; \
	  echo "cluster netlist     $(POWER_CLUSTER)/$(CLUSTER_STAGE)/macoma_ixe.v"; \
	  echo "partition wires     $(call power_wires_source,ixe_engine,$(ENGINE_SPEF),$(ENGINE_LAYOUT))"; \
	  echo "cluster wires       $(call power_wires_source,macoma_ixe,$(CLUSTER_SPEF),$(CLUSTER_LAYOUT))"; } > $(@D)/sources.txt
	$(if $(filter eco final,$(ENGINE_STAGE)),,echo "NOTE the partition netlist is not the routed one" >> $(@D)/sources.txt)
	$(if $(filter eco final,$(CLUSTER_STAGE)),,echo "NOTE the cluster netlist is not the routed one" >> $(@D)/sources.txt)
	@cat $(@D)/sources.txt
	echo "$(@D)/macoma_ixe.v $(@D)/ixe_engine.v $(POWER_BENCH) -v $(@D)/cells.v" > $@

# ----------------------------------------------------------------------------
# Each run: bench on the netlists, window activity, cell power
# ----------------------------------------------------------------------------
# The first simulation gives the bench's verdict and its window. The second
# records activity over that window alone and stops at its end.
$(POWER)/%/bench.log: $(POWER)/inputs/sources.f $(POWER_BENCH)
	@mkdir -p $(@D)
	@time $(call check_simulation,$<,tb_macoma_ixe,+test=$*,$@) || true
	@grep -E "^(FIGURE|BENCH)" $@

$(POWER)/%/activity.saif: $(POWER)/%/bench.log
	start=$$(awk '/^FIGURE window_start_ns/ {printf "%d", $$3 * 1000 + 0.5}' $<); \
	end=$$(awk '/^FIGURE window_end_ns/ {printf "%d", $$3 * 1000 + 0.5}' $<); \
	time $(call record_activity,$(POWER)/inputs/sources.f,tb_macoma_ixe,+test=$*,$@,tb_macoma_ixe.dut,$$start,$$end,$(@D)/activity.log)

$(POWER)/%/pins.saif: $(POWER)/%/activity.saif signoff/scripts/saif_pins.py
	python3 signoff/scripts/saif_pins.py --netlist $(POWER)/inputs/ixe_engine.v --netlist $(POWER)/inputs/macoma_ixe.v \
	    --top macoma_ixe --scope tb_macoma_ixe/dut $< $@

# $(call power_session,folder,activity,fault case)
power_session = POWER_OUT=$(1) POWER_SAIF=$(2) POWER_CASE=$(3) POWER_SCOPE=tb_macoma_ixe/dut \
    POWER_ENGINE_NETLIST=$(POWER)/inputs/ixe_engine.v POWER_CLUSTER_NETLIST=$(POWER)/inputs/macoma_ixe.v \
    POWER_ENGINE_SPEF=$(wildcard $(POWER)/inputs/ixe_engine.spef) POWER_CLUSTER_SPEF=$(wildcard $(POWER)/inputs/macoma_ixe.spef) \
    $(call layout_session,signoff/scripts/power.tcl,$(1)/power.log) || { tail -5 $(1)/power.log; exit 1; }

$(POWER)/%/power.json: $(POWER)/%/pins.saif signoff/scripts/power.tcl flow/platform.tcl
	$(call power_session,$(@D),$<,)
	@cat $(@D)/annotation.txt

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/bench.log $(POWER)/$(run)/activity.saif $(POWER)/$(run)/pins.saif)

# ----------------------------------------------------------------------------
# Fault cases: enables stuck high, a partition left out of the split
# ----------------------------------------------------------------------------
# Idle activity with every enable stuck high must fail the idle budget, and
# a split by level without one partition's logic must fail against the
# timer's own groups.
power_fault: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/power.json) tests/cases/power_enables_stuck.tcl
	mkdir -p $(POWER)/fault/idle
	ln -sfn ../workload $(POWER)/fault/workload
	ln -sfn ../partial $(POWER)/fault/partial
	cp $(POWER)/idle/bench.log $(POWER)/fault/idle/
	ln -sfn ../../idle/activity.saif $(POWER)/fault/idle/activity.saif
	$(call power_session,$(POWER)/fault/idle,$(POWER)/idle/pins.saif,tests/cases/power_enables_stuck.tcl)
	python3 signoff/scripts/power_ratios.py --limits signoff/ixe_engine.limits.toml --out $(POWER)/fault/summary.txt $(POWER)/fault || true
	@grep -q "^FAIL idle/full" $(POWER)/fault/summary.txt \
	    && echo "PASS the idle budget fails with every enable stuck high" \
	    || { echo "FAIL the idle budget passed with every enable stuck high"; exit 1; }
	mkdir -p $(POWER)/fault_split/idle
	ln -sfn ../workload $(POWER)/fault_split/workload
	ln -sfn ../partial $(POWER)/fault_split/partial
	for file in bench.log activity.saif parasitics.txt clock_net.txt power.json sram_enables.tsv; do \
	    ln -sfn ../../idle/$$file $(POWER)/fault_split/idle/$$file; \
	done
	grep -v "^u_engine3	logic" $(POWER)/idle/split.tsv > $(POWER)/fault_split/idle/split.tsv
	python3 signoff/scripts/power_ratios.py --limits signoff/ixe_engine.limits.toml --out $(POWER)/fault_split/summary.txt $(POWER)/fault_split > /dev/null || true
	@grep -q "^FAIL idle: logic adds up" $(POWER)/fault_split/summary.txt \
	    && echo "PASS the split by level fails with one partition's logic left out" \
	    || { echo "FAIL the split by level passed with one partition's logic left out"; exit 1; }

# ============================================================================
# Project checks: scan, reset, flat timing, SLVT share, utilization
# ============================================================================

CHECKS         := $(BUILD)/checks
CHECK_MODELS   := $(CHECKS)/cells.v
SRAM_MODEL     := tb/models/fakeram7_64x256.sv
PARTITIONS     := u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7

# The specification's SLVT share and the partition's start utilization, in %
SLVT_LIMIT     := 32
START_TARGET   := 53

# The checks judge the signed-off layout of each level. CHECK_STAGE=place runs
# them on the engine's placed database and the cluster's latest netlist,
# with parasitics estimated from the placement, as a preview that binds
# nothing.
CHECK_STAGE    ?= final
ifeq ($(CHECK_STAGE),final)
CHECK_ENGINE_NETLIST  := $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.v
CHECK_ENGINE_DEF      := $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.def
CHECK_ENGINE_SPEF     := $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.spef
CHECK_CLUSTER_NETLIST := $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.v
CHECK_CLUSTER_DEF     := $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.def
CHECK_CLUSTER_SPEF    := $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.spef
else
CHECK_ENGINE_NETLIST  := $(ENGINE)/place/ixe_engine.v
CHECK_ENGINE_DEF      := $(ENGINE)/place/ixe_engine.def
CHECK_ENGINE_SPEF     :=
CHECK_CLUSTER_NETLIST := $(firstword $(wildcard $(CLUSTER)/place/macoma_ixe.v) $(CLUSTER)/synth/macoma_ixe.v)
CHECK_CLUSTER_DEF     := $(CLUSTER)/place/macoma_ixe.def
CHECK_CLUSTER_SPEF    :=
endif
CHECK_ENGINE_CHAINS   := $(ENGINE)/place/scan_chains.tsv
CHECK_CLUSTER_CHAINS  := $(CLUSTER)/place/scan_chains.tsv
CHECK_ENGINE_LEF      := $(PARTITION_VIEWS)/ixe_engine.lef

.PHONY: project_checks scan_shift scan_shift_engine scan_shift_cluster xcheck xcheck_rtl xcheck_netlist \
    flat_timing vt_share utilization

project_checks: scan_shift xcheck flat_timing vt_share utilization

project_checks scan_shift scan_shift_engine scan_shift_cluster xcheck xcheck_rtl xcheck_netlist \
    flat_timing vt_share utilization: TOOL_THREADS = 3

$(CHECK_MODELS): signoff/scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh signoff/scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# SCAN_CASE names a script from tests/cases that breaks chains of the
# engine's layout before its netlist is written.
scan_shift: scan_shift_engine scan_shift_cluster

# $(call shift_chains,level,chain count,netlists,chain table arguments)
define shift_chains
	@mkdir -p $(CHECKS)/scan/$(1)
	tclsh signoff/scripts/scan_chains.tcl $(CHECKS)/scan/$(1)/chains.txt "$(3)" $(4)
	printf '%s\n' +define+SCAN_TOP=$(1) +define+SCAN_CHAINS=$(2) $(CHECK_MODELS) $(SRAM_MODEL) $(3) \
	    tests/scan/scan_shift_tb.sv > $(CHECKS)/scan/$(1)/sources.f
	$(call check_simulation,$(CHECKS)/scan/$(1)/sources.f,scan_shift_tb,+chains=$(CHECKS)/scan/$(1)/chains.txt,$(CHECKS)/scan/$(1)/shift.log); \
	    status=$$?; grep -E "^chain|passed|SCAN SHIFT" $(CHECKS)/scan/$(1)/shift.log || tail -5 $(CHECKS)/scan/$(1)/shift.log; exit $$status
endef

scan_shift_engine: $(CHECK_MODELS)
ifdef SCAN_CASE
	@mkdir -p $(CHECKS)/scan/case
	CASE_DEF=$(CHECK_ENGINE_DEF) CASE_SCRIPT=$(SCAN_CASE) CASE_NETLIST=$(CHECKS)/scan/case/ixe_engine.v SCAN_RECORD=$(CHECK_ENGINE_CHAINS) \
	    $(call layout_session,signoff/scripts/case_netlist.tcl,$(CHECKS)/scan/case/netlist.log) || { tail -5 $(CHECKS)/scan/case/netlist.log; exit 1; }
	$(call shift_chains,ixe_engine,4,$(CHECKS)/scan/case/ixe_engine.v,ixe_engine $(CHECK_ENGINE_CHAINS))
else
	$(call shift_chains,ixe_engine,4,$(CHECK_ENGINE_NETLIST),ixe_engine $(CHECK_ENGINE_CHAINS))
endif

# Cluster chain i runs through top segment i and chain i mod 4 of a partition.
scan_shift_cluster: $(CHECK_MODELS)
	$(call shift_chains,macoma_ixe,32,$(CHECK_CLUSTER_NETLIST) $(CHECK_ENGINE_NETLIST),macoma_ixe $(CHECK_CLUSTER_CHAINS) ixe_engine $(CHECK_ENGINE_CHAINS) 4)

# ----------------------------------------------------------------------------
# Control outputs known after reset from an unknown state
# ----------------------------------------------------------------------------
# Four-state runs on the RTL and on the netlists of both levels. XCHECK_CASE
# names a patch from tests/cases that is applied to a copy of the RTL.
xcheck: xcheck_rtl xcheck_netlist

XCHECK_RTL_ROOT := $(if $(XCHECK_CASE),$(CHECKS)/xcheck/case/,)

# $(call known_after_reset,run,bench,sources)
define known_after_reset
	@mkdir -p $(CHECKS)/xcheck/$(1)
	printf '%s\n' $(CHECK_MODELS) $(SRAM_MODEL) $(3) tests/xcheck/$(2).sv > $(CHECKS)/xcheck/$(1)/sources.f
	$(call check_simulation,$(CHECKS)/xcheck/$(1)/sources.f,$(2),,$(CHECKS)/xcheck/$(1)/xcheck.log); \
	    status=$$?; echo "$(1):"; grep -E "reset acts|passed|XCHECK| is [01xz]* in cycle" $(CHECKS)/xcheck/$(1)/xcheck.log \
	    || tail -5 $(CHECKS)/xcheck/$(1)/xcheck.log; exit $$status
endef

xcheck_rtl: $(CHECK_MODELS)
ifdef XCHECK_CASE
	rm -rf $(CHECKS)/xcheck/case && mkdir -p $(CHECKS)/xcheck/case
	cp -r rtl $(CHECKS)/xcheck/case/
	patch -p1 -d $(CHECKS)/xcheck/case < $(XCHECK_CASE)
endif
	$(call known_after_reset,engine_rtl,xcheck_engine_tb,$(addprefix $(XCHECK_RTL_ROOT),$(ENGINE_RTL)))
	$(call known_after_reset,cluster_rtl,xcheck_cluster_tb,$(addprefix $(XCHECK_RTL_ROOT),$(CLUSTER_RTL)))

xcheck_netlist: $(CHECK_MODELS)
	$(call known_after_reset,engine_netlist,xcheck_engine_tb,$(CHECK_ENGINE_NETLIST))
	$(call known_after_reset,cluster_netlist,xcheck_cluster_tb,$(CHECK_CLUSTER_NETLIST) $(CHECK_ENGINE_NETLIST))

# ----------------------------------------------------------------------------
# Testbench runs on the RTL in the simulator
# ----------------------------------------------------------------------------
# Every run that sign-off's bench makes, with the same arguments and the
# clock period last. A run passes when its simulation ends without an error
# and the last of its BENCH lines is BENCH PASS. BENCH_PATCHES names patches,
# such as a release's in eco/, that are applied in turn to a copy of the RTL
# and the testbench. BENCH_CASE names one more from tests/cases or eco/, and
# the target then passes only when some run fails.
.PHONY: bench

BENCH       := $(BUILD)/bench
BENCH_ROOT  := $(if $(BENCH_CASE)$(BENCH_PATCHES),$(BENCH)/case/,)
BENCH_TOP   = $(call design_value,macoma_ixe,["bench"]["top"])
BENCH_TB    = $(call design_value,macoma_ixe,["bench"]["files"])
BENCH_CLK   = $(call design_value,macoma_ixe,["clocks"][0]["period_ns"])

bench: $(CHECK_MODELS)
	@rm -rf $(BENCH) && mkdir -p $(BENCH)
ifneq ($(BENCH_CASE)$(BENCH_PATCHES),)
	mkdir -p $(BENCH)/case && cp -r rtl tb $(BENCH)/case/
	for file in $(BENCH_PATCHES) $(BENCH_CASE); do patch -p1 -d $(BENCH)/case < $$file || exit 1; done
endif
	printf '%s\n' $(CHECK_MODELS) $(addprefix $(BENCH_ROOT),$(SRAM_MODEL) $(CLUSTER_RTL) $(BENCH_TB)) > $(BENCH)/sources.f
	python3 -c 'import json; print("\n".join(json.load(open("designs/macoma_ixe.json"))["bench"]["plusargs"]))' > $(BENCH)/runs.txt
	@failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); log=$(BENCH)/run_$$number.log; \
	    $(call check_simulation,$(BENCH)/sources.f,$(BENCH_TOP),$$arguments +period_ns=$(BENCH_CLK),$$log) < /dev/null; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE "^(ERROR|BENCH FAIL)" $$log; then \
	        echo "PASS $$arguments"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$arguments (status $$status)"; grep -m 3 -E "^(ERROR|BENCH FAIL)" $$log; \
	    fi; \
	done < $(BENCH)/runs.txt; \
	[ $$number -gt 0 ] || { echo "FAIL no bench run listed"; exit 1; }; \
	echo "$$((number - failed)) of $$number runs passed"; \
	if [ -n "$(BENCH_CASE)" ]; then \
	    [ $$failed -gt 0 ] && echo "PASS the bench fails on $(BENCH_CASE)" || { echo "FAIL the bench passed $(BENCH_CASE)"; exit 1; }; \
	else \
	    [ $$failed -eq 0 ]; \
	fi

# ----------------------------------------------------------------------------
# Engine write-rate runs
# ----------------------------------------------------------------------------
# Dense threads on one engine at fixed read latencies, a two-cycle drop of
# bank_wr_ready, random lists, and sustained runs that send a descriptor at
# every completion or every 10 cycles up to eleven live. rate_sweep runs both
# block widths, each with 4,000 random mixes, 64 sustained mixes and, under
# each feed, 3,000 sustained mixes of short threads at width 4 and 180 at
# width 8, and is not part of CI.
# rate_cases runs the fixed runs at width 4, two thread ends in consecutive
# compares, four random mixes, seven sustained mixes and nine timed mixes
# of short threads, in CI.
# RATE_CASE names a patch from tests/cases that is applied to a copy of the
# RTL, and rate_cases must then fail.
RATE       := $(BUILD)/rate
RATE_CASES := $(BUILD)/rate_cases

# Runs side by side, one simulator thread each
RATE_JOBS  ?= 8
rate_sweep rate_cases: TOOL_THREADS = 1

.PHONY: rate_sweep rate_cases

# $(call rate_runs,folder,RTL files,kind)
define rate_runs
	printf '%s\n' $(CHECK_MODELS) $(SRAM_MODEL) $(2) tests/rate/tb_engine_rate.sv > $(1)/sources.f
	python3 tests/rate/sweep.py runs $(3) > $(1)/runs.txt
	@awk '{ print NR, $$0 }' $(1)/runs.txt | xargs -P $(RATE_JOBS) -L 1 sh -c '\
	    number=$$0; top=$$1; shift; arguments="$$*"; \
	    $(call check_simulation,$(1)/sources.f,$$top,$$arguments,$(1)/run_$$number.log) < /dev/null || true'
endef

rate_sweep: $(CHECK_MODELS)
	@rm -rf $(RATE) && mkdir -p $(RATE)
	$(call rate_runs,$(RATE),$(ENGINE_RTL))
	@python3 tests/rate/sweep.py judge $(RATE) > $(RATE)/summary.txt; status=$$?; cat $(RATE)/summary.txt; exit $$status

rate_cases: $(CHECK_MODELS)
	@rm -rf $(RATE_CASES) && mkdir -p $(RATE_CASES)
ifneq ($(RATE_CASE),)
	mkdir -p $(RATE_CASES)/case && cp -r rtl $(RATE_CASES)/case/
	patch -p1 -d $(RATE_CASES)/case < $(RATE_CASE)
	$(call rate_runs,$(RATE_CASES),$(addprefix $(RATE_CASES)/case/,$(ENGINE_RTL)),cases)
	@if python3 tests/rate/sweep.py judge $(RATE_CASES) cases > $(RATE_CASES)/summary.txt; then \
	    cat $(RATE_CASES)/summary.txt; echo "FAIL the rate runs passed $(RATE_CASE)"; exit 1; \
	else \
	    grep -E "^FAIL|^random|^runs" $(RATE_CASES)/summary.txt; echo "PASS the rate runs fail on $(RATE_CASE)"; \
	fi
else
	$(call rate_runs,$(RATE_CASES),$(ENGINE_RTL),cases)
	@python3 tests/rate/sweep.py judge $(RATE_CASES) cases > $(RATE_CASES)/summary.txt; status=$$?; cat $(RATE_CASES)/summary.txt; exit $$status
endif

# ----------------------------------------------------------------------------
# Flat timing of the cluster with every partition inside
# ----------------------------------------------------------------------------
# Each partition instance reads the partition's parasitics. In the preview
# both levels' parasitics are estimated from their placement. FLAT_CASE names
# a script from tests/cases that alters the timing after the constraints.
FLAT := $(CHECKS)/flat_timing

ifeq ($(CHECK_STAGE),final)
FLAT_ENGINE_SPEF  := $(CHECK_ENGINE_SPEF)
FLAT_CLUSTER_SPEF := $(CHECK_CLUSTER_SPEF)
FLAT_PARASITICS   := extracted
else
FLAT_ENGINE_SPEF  := $(FLAT)/ixe_engine.estimate.spef
FLAT_CLUSTER_SPEF := $(FLAT)/macoma_ixe.estimate.spef
FLAT_PARASITICS   := estimated from placement
endif

flat_timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
ifneq ($(CHECK_STAGE),final)
	LAYOUT_DEF=$(CHECK_ENGINE_DEF) LAYOUT_LEFS= LAYOUT_SPEF=$(FLAT_ENGINE_SPEF) \
	    $(call layout_session,signoff/scripts/layout_parasitics.tcl,$(FLAT)/ixe_engine.parasitics.log) \
	    || { tail -5 $(FLAT)/ixe_engine.parasitics.log; exit 1; }
	LAYOUT_DEF=$(CHECK_CLUSTER_DEF) LAYOUT_LEFS=$(CHECK_ENGINE_LEF) LAYOUT_SPEF=$(FLAT_CLUSTER_SPEF) \
	    $(call layout_session,signoff/scripts/layout_parasitics.tcl,$(FLAT)/macoma_ixe.parasitics.log) \
	    || { tail -5 $(FLAT)/macoma_ixe.parasitics.log; exit 1; }
endif
	@test -f $(FLAT_ENGINE_SPEF) && test -f $(FLAT_CLUSTER_SPEF) \
	    || { echo "FAIL flat timing: parasitics missing ($(FLAT_ENGINE_SPEF), $(FLAT_CLUSTER_SPEF))"; exit 1; }
	@for corner in SS FF; do for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT) FLAT_STAGE=$(CHECK_STAGE) FLAT_CASE=$(FLAT_CASE) \
	    FLAT_PARTITION_INSTANCES="$(PARTITIONS)" FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	    FLAT_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) FLAT_TOP_SPEF=$(FLAT_CLUSTER_SPEF) \
	    FLAT_PARTITION_NETLIST=$(CHECK_ENGINE_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_ENGINE_SPEF) \
	        $(call layout_session,signoff/scripts/flat_timing.tcl,$(FLAT)/$$corner.$$mode.log) \
	        || { tail -5 $(FLAT)/$$corner.$$mode.log; exit 1; }; \
	done; done
	@echo "corner mode   setup_ps   hold_ps  crossing_setup_ps  crossing_hold_ps"
	@cat $(FLAT)/*.summary
	@sed -n 2,4p $(FLAT)/SS.func.txt
	@! grep -q FAIL $(FLAT)/*.summary || { echo "FAIL flat timing: negative slack, see $(FLAT)/*.txt"; exit 1; }
	@echo "PASS flat timing"

# ----------------------------------------------------------------------------
# SLVT share over all levels, utilization of each level
# ----------------------------------------------------------------------------
# VT_CASE names a sed script from tests/cases that is applied to a copy of
# the partition's netlist. UTILIZATION_CASE alters a level after its DEF is
# read.
VT_ENGINE_NETLIST := $(if $(VT_CASE),$(CHECKS)/vt_share/case/ixe_engine.v,$(CHECK_ENGINE_NETLIST))

vt_share:
	@mkdir -p $(CHECKS)/vt_share
ifdef VT_CASE
	@mkdir -p $(CHECKS)/vt_share/case
	sed -f $(VT_CASE) $(CHECK_ENGINE_NETLIST) > $(VT_ENGINE_NETLIST)
endif
	tclsh signoff/scripts/vt_share.tcl $(SLVT_LIMIT) $(CHECKS)/vt_share/report.txt macoma_ixe $(CHECK_CLUSTER_NETLIST) $(VT_ENGINE_NETLIST)

utilization:
	@mkdir -p $(CHECKS)/utilization
	UTILIZATION_DEF=$(CHECK_ENGINE_DEF) UTILIZATION_LEFS= UTILIZATION_TARGET=$(START_TARGET) \
	UTILIZATION_REPORT=$(CHECKS)/utilization/ixe_engine.txt UTILIZATION_CASE=$(UTILIZATION_CASE) \
	    $(call layout_session,signoff/scripts/utilization.tcl,$(CHECKS)/utilization/ixe_engine.log) \
	    || { tail -3 $(CHECKS)/utilization/ixe_engine.log; exit 1; }
	@cat $(CHECKS)/utilization/ixe_engine.txt
	UTILIZATION_DEF=$(CHECK_CLUSTER_DEF) UTILIZATION_LEFS=$(CHECK_ENGINE_LEF) UTILIZATION_TARGET= \
	UTILIZATION_REPORT=$(CHECKS)/utilization/macoma_ixe.txt UTILIZATION_CASE=$(UTILIZATION_CASE) \
	    $(call layout_session,signoff/scripts/utilization.tcl,$(CHECKS)/utilization/macoma_ixe.log) \
	    || { tail -3 $(CHECKS)/utilization/macoma_ixe.log; exit 1; }
	@cat $(CHECKS)/utilization/macoma_ixe.txt

# ============================================================================
# Sign-off of every level
# ============================================================================
# Each level is built to its GDS and judged whole, the partition first, since
# the cluster's levels check needs its verdict on the same GDS. Each run is
# recorded in the run table's figures. Every step runs even after a failure,
# and the target fails unless each sign-off run ends in SIGNOFF PASS and every
# project check passes.
#
# make release is the same run at the release bars: each level is judged with
# signoff run --release, which leaves nothing open, and its figures are
# compared with the run table's rather than recorded.
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN  ?= --record

SIGNOFF_LEVELS := ixe_engine macoma_ixe
SIGNOFF_BUILDS := $(ENGINE)/$(ENGINE_SIGNED)/ixe_engine.gds handoff_engine, $(CLUSTER)/$(CLUSTER_SIGNED)/macoma_ixe.gds handoff_cluster

.PHONY: signoff release
release:
	$(MAKE) signoff SIGNOFF_RUN=--release

signoff:
	@status=0; \
	$(foreach build,$(subst $(comma), ,$(subst $(space),+,$(SIGNOFF_BUILDS))),$(MAKE) $(subst +, ,$(build)) || status=1;) \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out $(BUILD)/signoff/$$level | tee $(BUILD)/signoff-$$level.log; \
	    tail -1 $(BUILD)/signoff-$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) project_checks || status=1; \
	$(MAKE) power || status=1; \
	exit $$status
