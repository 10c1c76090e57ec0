# LAYOUT THROUGH PLACEMENT
# The layout tool's command line comes from tools/tools.mk as LAYOUT_RUN (it runs one Tcl
# script and exits) and the viewer's as LAYOUT_VIEW; both run from the repository root. The
# viewer writes no picture in its window mode, only in its plain one.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4
PARTITIONS := rtb_bank rtb_tracker

NETLIST_rtb_bank ?= $(BUILD)/rtb_bank/synth/rtb_bank.v
NETLIST_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/rtb_tracker.v
NETLIST_calne_rtb ?= $(BUILD)/calne_rtb/synth/calne_rtb.v
SDC_rtb_bank ?= constraints/rtb_bank.func.sdc
SDC_rtb_tracker ?= constraints/rtb_tracker.func.sdc
SDC_calne_rtb ?= constraints/calne_rtb.func.sdc
VIEW_CORNERS ?= ss ff tt

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(LAYOUT_THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1))

# STAGES OF ONE LEVEL
# $(1) level, $(2) stage, $(3) the checkpoint or files it starts from
define layout_stage
$(BUILD)/$(1)/$(2).odb: flow/$(2).tcl flow/setup.tcl $(wildcard flow/$(1)/*.tcl) $(3)
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) $(LAYOUT_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h '^\(AREA\|OUTLINE\|UTILIZATION\|CHANNELS\|PINS\|SCAN\|TIMING\|TIME\|ECO\|CELLS\|BAND\|MACRO \|Total \|IR \)' \
	  $(BUILD)/$(1)/logs/$(2).log || true
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# $(1) level, $(2) files its floorplan needs, $(3) files its drop analysis needs
define layout_level
$(eval $(call layout_stage,$(1),floorplan,$(NETLIST_$(1)) $(SDC_$(1)) $(2)))
$(eval $(call layout_stage,$(1),pins,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call layout_stage,$(1),pdn,$(BUILD)/$(1)/pins.odb))
$(eval $(call layout_stage,$(1),scan,$(BUILD)/$(1)/pdn.odb))
$(eval $(call layout_stage,$(1),place,$(BUILD)/$(1)/scan.odb))

$(BUILD)/$(1)/ir_power.txt: $(BUILD)/$(1)/place.odb flow/ir.tcl $(3)
	$(call layout_env,$(1)) CORNER=tt $(LAYOUT_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@grep -h '^IR' $(BUILD)/$(1)/logs/ir.log
ir-$(1): $(BUILD)/$(1)/ir_power.txt
.PHONY: ir-$(1)

runs/$(1)_place.png: $(BUILD)/$(1)/place.odb flow/picture.tcl
	rm -f $$@
	$(call layout_env,$(1)) PICTURE=$$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@test -s $$@ || { echo "no picture written, see $(BUILD)/$(1)/logs/picture.log"; exit 1; }
picture-$(1): runs/$(1)_place.png
.PHONY: picture-$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call layout_level,$(level),,)))
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib))
PARTITION_POWER := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/ir_power.txt)
$(eval $(call layout_level,calne_rtb,$(PARTITION_VIEWS),$(PARTITION_POWER)))

# PARTITION VIEWS
# The abstract comes from the placed partition, and each corner's timing view from a session
# of its own, so that no corner's delays leak into another's.
define partition_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/place.odb flow/abstract.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call layout_env,$(1)) $(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/abstract.log; exit 1; }
$(foreach c,$(VIEW_CORNERS),
$(BUILD)/$(1)/views/$(1)_$(c).lib: $(BUILD)/$(1)/place.odb flow/timing_view.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call layout_env,$(1)) CORNER=$(c) $(LAYOUT_RUN) flow/timing_view.tcl \
	  > $(BUILD)/$(1)/logs/timing_view_$(c).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/timing_view_$(c).log; exit 1; })
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib)
.PHONY: views-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

.PHONY: layout
layout: place-calne_rtb ir-calne_rtb picture-rtb_bank picture-rtb_tracker picture-calne_rtb
