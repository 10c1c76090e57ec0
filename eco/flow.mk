# ECO REVISION OF THE LAYOUT
# The patched RTL (eco/eco.mk) is synthesized by the base's script and settings, and the
# stages of flow/eco/ change the base bank's final database into the ECO bank under
# $(BUILD)/rtb_bank_eco, with the base's file names. The top of the ECO revision is the base
# top's database with the ECO bank's views and GDS. The base's results are inputs only.
ECO_BANK := $(BUILD)/rtb_bank_eco
ECO_TOP := $(BUILD)/calne_rtb_eco
ECO_BASE_BANK ?= $(BUILD)/rtb_bank
ECO_BASE_TOP ?= $(BUILD)/calne_rtb
ECO_BASE_TRACKER ?= $(BUILD)/rtb_tracker

# SYNTHESIS OF THE PATCHED RTL
# The base's synthesis target runs on the patched copy, in a build folder of its own.
ECO_COMMON_RTL := $(addprefix $(ECO_DIR)/,$(COMMON_RTL))
ECO_BANK_RTL := $(addprefix $(ECO_DIR)/,$(SYNTH_RTL_rtb_bank))
ECO_SYNTH := $(ECO_DIR)/rtb_bank/synth

# Inside that run the base's own rule makes the file, and the patched copy is made first.
ifneq ($(abspath $(ECO_DIR)),$(abspath $(BUILD)))
$(ECO_SYNTH)/rtb_bank.v: $(ECO_DIR)/patched $(SYNTH_SCRIPT) constraints/rtb_bank.func.sdc
	@$(MAKE) --no-print-directory synth-rtb_bank BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) \
	  'COMMON_RTL=$(ECO_COMMON_RTL)' 'SYNTH_RTL_rtb_bank=$(ECO_BANK_RTL)'
endif
$(ECO_DIR)/rtl/%: $(ECO_DIR)/patched ;

.PHONY: synth-rtb_bank_eco
synth-rtb_bank_eco: $(ECO_SYNTH)/rtb_bank.v

# STAGES
# $(1) file that the stage writes, $(2) script, $(3) log name, $(4) inputs, $(5) more settings
eco_env = $(call layout_env,rtb_bank) RESULTS=$(ECO_BANK)
eco_corners = CORNERS="$(REPAIR_CORNERS)"
define eco_stage
$(ECO_BANK)/$(1): $(2) flow/setup.tcl flow/rtb_bank/settings.tcl $(4)
	@mkdir -p $(ECO_BANK)/logs
	$(eco_env) $(5) $(LAYOUT_RUN) $(2) > $(ECO_BANK)/logs/$(3).log 2>&1 \
	  || { tail -20 $(ECO_BANK)/logs/$(3).log; exit 1; }
	@grep -h '^\(ECO\|TIMING\|CELLS\|ROUTE\|ANTENNA\|TIME\)' $(ECO_BANK)/logs/$(3).log || true
endef

$(eval $(call eco_stage,patch.odb,flow/eco/patch.tcl,patch,flow/eco/netlist.tcl flow/report.tcl $(ECO_BASE_BANK)/final.odb \
  $(ECO_BASE_BANK)/synth/rtb_bank.v $(ECO_SYNTH)/rtb_bank.v,\
  BASE_DB=$(ECO_BASE_BANK)/final.odb BASE_NETLIST=$(ECO_BASE_BANK)/synth/rtb_bank.v \
  BASE_REGISTERS=$(ECO_BASE_BANK)/synth/registers.tsv ECO_NETLIST=$(ECO_SYNTH)/rtb_bank.v \
  ECO_REGISTERS=$(ECO_SYNTH)/registers.tsv $(eco_corners)))
$(eval $(call eco_stage,route.odb,flow/eco/route.tcl,route,$(ECO_BANK)/patch.odb,$(eco_corners)))
$(eval $(call eco_stage,fill.odb,flow/fill.tcl,fill,$(ECO_BANK)/route.odb))
$(eval $(call eco_stage,fill.spef,flow/extract.tcl,extract_fill,$(ECO_BANK)/fill.odb flow/report.tcl,STAGE=fill $(eco_corners)))
$(eval $(call eco_stage,final.odb,flow/eco/final.tcl,final,$(ECO_BANK)/fill.odb $(ECO_BANK)/fill.spef flow/report.tcl \
  $(ECO_BASE_BANK)/final.odb,BASE_DEF=$(ECO_BASE_BANK)/final.def $(eco_corners)))

# GDS AND VIEWS OF THE ECO BANK
# The same scripts as the base's, on the ECO bank's final database.
$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb flow/gds.py
	LEVEL=rtb_bank DEF=$(ECO_BANK)/final.def GDS=$@ LAYOUT_TECH=$(LAYOUT_TECH) \
	  LEF_FILES="$(LAYOUT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(SRAMS_rtb_bank)))" \
	  CELL_GDS_FILES="$(LAYOUT_CELL_GDS)" PARTITION_GDS_FILES="" BLACK_BOXES="$(SRAMS_ALL)" \
	  $(GDS_PYTHON) flow/gds.py > $(ECO_BANK)/logs/gds.log 2>&1 || { tail -20 $(ECO_BANK)/logs/gds.log; exit 1; }
	@grep -h '^GDS' $(ECO_BANK)/logs/gds.log

$(ECO_BANK)/views/rtb_bank.lef $(ECO_BANK)/views/rtb_bank.v: $(ECO_BANK)/final.odb flow/abstract.tcl
	@mkdir -p $(ECO_BANK)/views
	$(eco_env) VIEW_STAGE=final $(LAYOUT_RUN) flow/abstract.tcl > $(ECO_BANK)/logs/abstract.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/logs/abstract.log; exit 1; }

define eco_timing_view
$(ECO_BANK)/views/rtb_bank_$(1).lib: $(ECO_BANK)/final.odb flow/timing_view.tcl
	@mkdir -p $(ECO_BANK)/views
	$(eco_env) VIEW_STAGE=final CORNER=$(1) $(LAYOUT_RUN) flow/timing_view.tcl \
	  > $(ECO_BANK)/logs/timing_view_$(1).log 2>&1 || { tail -20 $(ECO_BANK)/logs/timing_view_$(1).log; exit 1; }
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call eco_timing_view,$(c))))

$(ECO_BANK)/views/rtb_bank.%.sdc: $(ECO_BANK)/final.odb constraints/rtb_bank.%.sdc flow/handoff_sdc.tcl flow/setup.tcl
	@mkdir -p $(ECO_BANK)/views
	$(eco_env) VIEW_STAGE=final MODE=$* OUT=$@ $(LAYOUT_RUN) flow/handoff_sdc.tcl \
	  > $(ECO_BANK)/logs/handoff_sdc_$*.log 2>&1 || { tail -20 $(ECO_BANK)/logs/handoff_sdc_$*.log; exit 1; }

ECO_BANK_VIEWS := $(ECO_BANK)/views/rtb_bank.lef $(ECO_BANK)/views/rtb_bank.v \
  $(foreach c,$(VIEW_CORNERS),$(ECO_BANK)/views/rtb_bank_$(c).lib) \
  $(ECO_BANK)/views/rtb_bank.func.sdc $(ECO_BANK)/views/rtb_bank.shift.sdc

.PHONY: final-rtb_bank_eco
final-rtb_bank_eco: $(ECO_BANK)/final.odb $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS) $(ECO_DIR)/designs/rtb_bank.json

# TOP OF THE ECO REVISION
# The top's database, netlist, timing views and SPEF stay the base's and are copied; only
# the GDS is merged anew, with the ECO bank's layout under the bank instances.
ECO_TOP_COPIES := final.odb final.def $(addprefix views/calne_rtb,.lef .v .func.sdc .shift.sdc \
  $(foreach c,$(VIEW_CORNERS),_$(c).lib _$(c).spef))

define eco_top_copy
$(ECO_TOP)/$(1): $(ECO_BASE_TOP)/$(1)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach file,$(ECO_TOP_COPIES),$(eval $(call eco_top_copy,$(file))))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_BANK)/final.gds $(ECO_BANK)/views/rtb_bank.lef \
  $(ECO_BASE_TRACKER)/final.gds flow/gds.py
	@mkdir -p $(ECO_TOP)/logs
	LEVEL=calne_rtb DEF=$(ECO_TOP)/final.def GDS=$@ LAYOUT_TECH=$(LAYOUT_TECH) \
	  LEF_FILES="$(LAYOUT_LEFS) $(ECO_BANK)/views/rtb_bank.lef $(ECO_BASE_TRACKER)/views/rtb_tracker.lef" \
	  CELL_GDS_FILES="$(LAYOUT_CELL_GDS)" PARTITION_GDS_FILES="$(ECO_BANK)/final.gds $(ECO_BASE_TRACKER)/final.gds" \
	  BLACK_BOXES="$(SRAMS_ALL)" $(GDS_PYTHON) flow/gds.py > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@grep -h '^GDS' $(ECO_TOP)/logs/gds.log

.PHONY: final-calne_rtb_eco
final-calne_rtb_eco: $(addprefix $(ECO_TOP)/,$(ECO_TOP_COPIES)) $(ECO_TOP)/final.gds $(ECO_DIR)/design.json

# EQUIVALENCE AND SCAN SHIFT
# The base's targets run on the ECO bank: its final netlist against the patched RTL, with the
# stages of its own synthesis as hints, and the shift simulation through its chains.
.PHONY: equiv-rtb_bank_eco scan-flush-rtb_bank_eco
# The netlist is made here, so that run (where the RTL variables name the patched copy) takes
# it as it stands and remakes nothing behind it, the base's synthesis least of all.
equiv-rtb_bank_eco: $(ECO_BANK)/views/rtb_bank.v $(ECO_SYNTH)/rtb_bank.v
	@$(MAKE) --no-print-directory -o $(ECO_BANK)/views/rtb_bank.v equiv-rtb_bank \
	  EQUIV_NETLIST_rtb_bank=$(ECO_BANK)/views/rtb_bank.v \
	  EQUIV_STAGES_rtb_bank=$(ECO_SYNTH)/stages 'COMMON_RTL=$(ECO_COMMON_RTL)' 'SYNTH_RTL_rtb_bank=$(ECO_BANK_RTL)' \
	  'EQUIV_ROOT=$(realpath $(BUILD))/eco/equivalence'

scan-flush-rtb_bank_eco: $(ECO_BANK)/final.odb
	@$(MAKE) --no-print-directory scan-flush-rtb_bank SCAN_DB_rtb_bank=$(ECO_BANK)/final.odb \
	  SCAN_DIR=$(CHECKS_DIR)/scan_eco

# DESIGN FILES OF THE ECO REVISION
# Sign-off reads the patched RTL and benches through copies of the design files that name
# the patched copy in place of rtl/ and tb/ (signoff/rtb_bank_eco.toml, calne_rtb_eco.toml).
$(ECO_DIR)/designs/rtb_bank.json: designs/rtb_bank.json $(ECO_DIR)/patched
	@mkdir -p $(dir $@)
	sed 's#"\(rtl\|tb\)/#"$(ECO_DIR)/\1/#' $< > $@

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/patched
	@mkdir -p $(dir $@)
	sed 's#"\(rtl\|tb\)/#"$(ECO_DIR)/\1/#' $< > $@

.PHONY: eco-designs
eco-designs: $(ECO_DIR)/designs/rtb_bank.json $(ECO_DIR)/design.json

# FLAT TIMING OF THE ECO REVISION
# The base's flat timing on the ECO revision's views: a folder of links takes each level's
# place, the ECO bank and top for the base's, the tracker as it is.
ECO_FLAT := $(BUILD)/eco_flat

.PHONY: flat-timing-eco
flat-timing-eco: final-rtb_bank_eco final-calne_rtb_eco
	@mkdir -p $(ECO_FLAT)
	ln -sfn $(abspath $(ECO_BANK)) $(ECO_FLAT)/rtb_bank
	ln -sfn $(abspath $(ECO_BASE_TRACKER)) $(ECO_FLAT)/rtb_tracker
	ln -sfn $(abspath $(ECO_TOP)) $(ECO_FLAT)/calne_rtb
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(CHECKS_DIR)/flat_eco \
	  FLAT_NETLIST=$(ECO_FLAT)/LEVEL/views/LEVEL.v FLAT_SPEF=$(ECO_FLAT)/LEVEL/views/LEVEL_CORNER.spef \
	  FLAT_RECORD=runs/flat_timing_eco.rst


# SCAN SHIFT OF THE ECO TOP
# The base top's shift check on the ECO top's database with the ECO bank's, in a folder of
# its own: the ECO bank's chain 1 holds two flops more, so chains 1, 3, 5 and 7 do too.
.PHONY: scan-flush-calne_rtb_eco
scan-flush-calne_rtb_eco: $(BUILD)/calne_rtb_eco/final.odb $(BUILD)/rtb_bank_eco/final.odb
	@$(MAKE) --no-print-directory scan-flush-calne_rtb SCAN_DB_rtb_bank=$(BUILD)/rtb_bank_eco/final.odb \
	  SCAN_DB_calne_rtb=$(BUILD)/calne_rtb_eco/final.odb SCAN_DIR=$(BUILD)/checks/scan_eco_top
