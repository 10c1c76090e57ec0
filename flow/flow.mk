# LAYOUT
# The layout tool's command line comes from tools/tools.mk as LAYOUT_RUN (it runs one Tcl
# script and exits) and the viewer's as LAYOUT_VIEW; both run from the repository root. The
# viewer writes no picture in its window mode, only in its plain one.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# A run repeats exactly at a fixed thread count: the partitions are laid out with 4 threads
# and the top with 8, as in the records of runs/.
LAYOUT_THREADS ?= 4
LAYOUT_THREADS_calne_rtb ?= 8
PARTITIONS := rtb_bank rtb_tracker

NETLIST_rtb_bank ?= $(BUILD)/rtb_bank/synth/rtb_bank.v
NETLIST_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/rtb_tracker.v
NETLIST_calne_rtb ?= $(BUILD)/calne_rtb/synth/calne_rtb.v
SDC_rtb_bank ?= constraints/rtb_bank.func.sdc
SDC_rtb_tracker ?= constraints/rtb_tracker.func.sdc
SDC_calne_rtb ?= constraints/calne_rtb.func.sdc
VIEW_CORNERS ?= ss ff tt

# Repairs after placement see the slow and the fast corner at once.
REPAIR_CORNERS ?= ss ff

# The top is built on the partitions' views from their final layout; VIEW_STAGE=place gives
# views of the placed partitions, which let the top be placed before they are routed.
VIEW_STAGE ?= final

# The GDS merge runs in KLayout's Python module.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS)) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) VIEW_STAGE=$(VIEW_STAGE)

# STAGES OF ONE LEVEL
# $(1) level, $(2) stage, $(3) the checkpoint or files it starts from, $(4) more settings
define layout_stage
$(BUILD)/$(1)/$(2).odb: flow/$(2).tcl flow/setup.tcl $(wildcard flow/$(1)/*.tcl) $(3)
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) $(4) $(LAYOUT_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h '^\(AREA\|OUTLINE\|UTILIZATION\|CHANNELS\|PINS\|SCAN\|TIMING\|TIME\|ECO\|CELLS\|BAND\|MACRO \|Total \|IR \|CLOCK\|ROUTE\|ANTENNA\|PORT\)' \
	  $(BUILD)/$(1)/logs/$(2).log || true
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# $(1) level, $(2) files its floorplan needs, $(3) files its drop analysis needs, $(4) GDS of
# its partitions
define layout_level
$(eval $(call layout_stage,$(1),floorplan,$(NETLIST_$(1)) $(SDC_$(1)) $(2)))
$(eval $(call layout_stage,$(1),pins,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call layout_stage,$(1),pdn,$(BUILD)/$(1)/pins.odb))
$(eval $(call layout_stage,$(1),scan,$(BUILD)/$(1)/pdn.odb))
$(eval $(call layout_stage,$(1),place,$(BUILD)/$(1)/scan.odb))
$(eval $(call layout_stage,$(1),stitch,$(BUILD)/$(1)/place.odb))
$(eval $(call layout_stage,$(1),cts,$(BUILD)/$(1)/stitch.odb flow/report.tcl,CORNERS="$(REPAIR_CORNERS)"))
$(eval $(call layout_stage,$(1),grt,$(BUILD)/$(1)/cts.odb flow/report.tcl,CORNERS="$(REPAIR_CORNERS)"))
$(eval $(call layout_stage,$(1),route,$(BUILD)/$(1)/grt.odb,CORNERS="$(REPAIR_CORNERS)"))
$(eval $(call layout_stage,$(1),fill,$(BUILD)/$(1)/route.odb))
$(eval $(call layout_stage,$(1),final,$(BUILD)/$(1)/fill.odb $(BUILD)/$(1)/fill.spef,CORNERS="$(REPAIR_CORNERS)"))

# The routed and filled layout is extracted in a session that writes no database, and the
# last repair reads its parasitics.
$(BUILD)/$(1)/fill.spef: $(BUILD)/$(1)/fill.odb flow/extract.tcl flow/report.tcl
	$(call layout_env,$(1)) STAGE=fill CORNERS="$(REPAIR_CORNERS)" $(LAYOUT_RUN) flow/extract.tcl \
	  > $(BUILD)/$(1)/logs/extract_fill.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/extract_fill.log; exit 1; }
	@grep -h '^\(TIMING\|CELLS\)' $(BUILD)/$(1)/logs/extract_fill.log

# GDS
# The final DEF with the kit's cell layouts; the SRAMs have no GDS in the kit and stay
# black boxes, and a partition's own GDS is merged under its instances.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(4)
	LEVEL=$(1) DEF=$(BUILD)/$(1)/final.def GDS=$$@ LAYOUT_TECH=$(LAYOUT_TECH) \
	  LEF_FILES="$(LAYOUT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(SRAMS_$(1)))) $(filter %.lef,$(2))" \
	  CELL_GDS_FILES="$(LAYOUT_CELL_GDS)" PARTITION_GDS_FILES="$(4)" BLACK_BOXES="$(SRAMS_ALL)" \
	  $(GDS_PYTHON) flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep -h '^GDS' $(BUILD)/$(1)/logs/gds.log
gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: gds-$(1)

# The analysis writes the level's power and its worst drops with its budget, which the
# parent's analysis reads.
$(BUILD)/$(1)/ir_power.txt $(BUILD)/$(1)/ir_drop.txt &: $(BUILD)/$(1)/place.odb flow/ir.tcl $(3)
	$(call layout_env,$(1)) CORNER=tt $(LAYOUT_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@grep -h '^IR' $(BUILD)/$(1)/logs/ir.log
ir-$(1): $(BUILD)/$(1)/ir_power.txt $(BUILD)/$(1)/ir_drop.txt
.PHONY: ir-$(1)

# Pictures of the placed and of the routed, filled layout
$(foreach stage,place route,
runs/$(1)_$(stage).png: $(BUILD)/$(1)/$(if $(filter route,$(stage)),final,place).odb flow/picture.tcl
	rm -f $$@
	$(call layout_env,$(1)) PICTURE=$$@ PICTURE_STAGE=$(if $(filter route,$(stage)),final,place) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEW) flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$(stage).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture_$(stage).log; exit 1; }
	@test -s $$@ || { echo "no picture written, see $(BUILD)/$(1)/logs/picture_$(stage).log"; exit 1; })
picture-$(1): runs/$(1)_place.png
picture-route-$(1): runs/$(1)_route.png
.PHONY: picture-$(1) picture-route-$(1)
endef

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAMS_rtb_bank := fakeram_256x64
SRAMS_rtb_tracker := fakeram_256x64 fakeram7_64x256
SRAMS_ALL := fakeram_256x64 fakeram7_64x256

$(foreach level,$(PARTITIONS),$(eval $(call layout_level,$(level),,,)))
PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
PARTITION_VIEWS := $(PARTITION_LEFS) $(foreach p,$(PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib))
PARTITION_POWER := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/ir_power.txt $(BUILD)/$(p)/ir_drop.txt)
PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
$(eval $(call layout_level,calne_rtb,$(PARTITION_VIEWS),$(PARTITION_POWER),$(PARTITION_GDS)))

# HAND-OFF VIEWS
# The abstract and the netlist come from the level's final layout (a partition's from
# VIEW_STAGE), and each corner's timing view and SPEF from a session of its own, so that no
# corner's delays leak into another's. Each mode's constraints are written out by the timer
# from the same layout, with the port budgets resolved, so that they read no other file.
# $(1) level, $(2) stage the views come from
define level_views
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/$(2).odb flow/abstract.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call layout_env,$(1)) VIEW_STAGE=$(2) $(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/abstract.log; exit 1; }
$(foreach c,$(VIEW_CORNERS),
$(BUILD)/$(1)/views/$(1)_$(c).lib: $(BUILD)/$(1)/$(2).odb flow/timing_view.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call layout_env,$(1)) VIEW_STAGE=$(2) CORNER=$(c) $(LAYOUT_RUN) flow/timing_view.tcl \
	  > $(BUILD)/$(1)/logs/timing_view_$(c).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/timing_view_$(c).log; exit 1; })
$(BUILD)/$(1)/views/$(1).%.sdc: $(BUILD)/$(1)/$(2).odb constraints/$(1).%.sdc flow/handoff_sdc.tcl flow/setup.tcl
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) VIEW_STAGE=$(2) MODE=$$* OUT=$$@ $(LAYOUT_RUN) flow/handoff_sdc.tcl \
	  > $(BUILD)/$(1)/logs/handoff_sdc_$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/handoff_sdc_$$*.log; exit 1; }
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib) \
  $(BUILD)/$(1)/views/$(1).func.sdc $(BUILD)/$(1)/views/$(1).shift.sdc
final-$(1): $(BUILD)/$(1)/final.odb gds-$(1) views-$(1)
.PHONY: views-$(1) final-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call level_views,$(level),$(VIEW_STAGE))))
$(eval $(call level_views,calne_rtb,final))

.PHONY: layout final
layout: place-calne_rtb ir-calne_rtb picture-rtb_bank picture-rtb_tracker picture-calne_rtb
final: $(addprefix final-,$(LEVELS))
