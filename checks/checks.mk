# PROJECT CHECKS
# The simulator's command line comes from tools/tools.mk as the function four_state_sim
# (arguments: top module, file list); it must run in four states and exit non-zero on $error.
CHECKS_DIR := $(BUILD)/checks
CHECKS_TIMEOUT := timeout 600

CHECKS_COMMON_RTL := rtl/common/rtb_pkg.sv $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHECKS_MODELS := $(sort $(wildcard tb/models/*.sv))
CHECKS_RTL_rtb_bank := $(sort $(wildcard rtl/bank/*.sv))
CHECKS_RTL_rtb_tracker := $(sort $(wildcard rtl/tracker/*.sv))
CHECKS_RTL_calne_rtb := $(CHECKS_RTL_rtb_bank) $(CHECKS_RTL_rtb_tracker) $(sort $(wildcard rtl/top/*.sv))

# FOUR-STATE RESET CHECK
# $(1) level, $(2) run name, $(3) file that replaces the reset synchronizer, or nothing,
# $(4) pass when the check passes, or fault when it must fail
define xreset_run
.PHONY: $(2)
$(2): checks/$(1)_xreset.sv $(CHECKS_COMMON_RTL) $(CHECKS_RTL_$(1)) $(CHECKS_MODELS) $(3)
	@mkdir -p $(CHECKS_DIR)/xreset
	@test -n '$(call four_state_sim,top,list)' \
	  || { echo "XRESET $(1): no four-state simulator (four_state_sim in tools/tools.mk)"; exit 1; }
	@printf '%s\n' $(if $(3),$(subst rtl/common/rtb_rst_sync.sv,$(3),$(CHECKS_COMMON_RTL)),$(CHECKS_COMMON_RTL)) \
	  $(CHECKS_RTL_$(1)) $(CHECKS_MODELS) checks/$(1)_xreset.sv > $(CHECKS_DIR)/xreset/$(2).f
	@$(CHECKS_TIMEOUT) $(call four_state_sim,$(1)_xreset,$(CHECKS_DIR)/xreset/$(2).f) > $(CHECKS_DIR)/xreset/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^XRESET|XRESET FAIL' $(CHECKS_DIR)/xreset/$(2).log | head -8; \
	  if [ $$$$code -eq 0 ] && grep -qx 'XRESET PASS $(1)' $(CHECKS_DIR)/xreset/$(2).log \
	    && ! grep -q 'XRESET FAIL' $(CHECKS_DIR)/xreset/$(2).log; then result=pass; \
	  elif [ $$$$code -ne 0 ] && grep -q 'XRESET FAIL $(1): .* unknown' $(CHECKS_DIR)/xreset/$(2).log; then result=fault; \
	  else result=error; tail -5 $(CHECKS_DIR)/xreset/$(2).log; fi; \
	  if [ $$$$result = $(4) ]; then echo "$(2): $$$$result as expected"; \
	  else echo "$(2): FAIL ($$$$result, exit $$$$code, $(4) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call xreset_run,$(level),check-xreset-$(level),,pass)))

.PHONY: check-xreset
check-xreset: $(addprefix check-xreset-,$(LEVELS))

# The reset synchronizer of this bad input never clears its stages, so the top is never reset.
$(eval $(call xreset_run,calne_rtb,check-xreset-fault,tests/cases/xreset_rst_sync_no_clear.sv,fault))

# FLOORPLAN AND SCAN TARGETS
# The check reads the placed DEF that the flow writes beside its placement checkpoint.
OPENROAD ?= openroad
FLOORPLAN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOORPLAN_DEF_rtb_bank ?= $(BUILD)/rtb_bank/place.def
FLOORPLAN_DEF_rtb_tracker ?= $(BUILD)/rtb_tracker/place.def
FLOORPLAN_DEF_calne_rtb ?= $(BUILD)/calne_rtb/place.def

# Targets that each bad input must miss
FLOORPLAN_MISSES_rtb_tracker := utilization|pin edge|cells in macro halos|port edges|wire layers|scan flops|scan chains
FLOORPLAN_MISSES_calne_rtb := channel

# $(1) level, $(2) run name, $(3) bad input or nothing
define floorplan_run
.PHONY: $(2)
$(2): $(BUILD)/$(1)/place.odb checks/floorplan.tcl flow/$(1)/settings.tcl $(3)
	@mkdir -p $(CHECKS_DIR)/floorplan
	@test -f $(FLOORPLAN_DEF_$(1)) || { echo "FLOORPLAN $(1): no placed DEF $(FLOORPLAN_DEF_$(1))"; exit 1; }
	@LEVEL=$(1) DEF=$(FLOORPLAN_DEF_$(1)) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) BUILD=$(BUILD) FAULT=$(3) \
	  $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 2 -exit checks/floorplan.tcl > $(CHECKS_DIR)/floorplan/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^(FLOORPLAN|  )' $(CHECKS_DIR)/floorplan/$(2).log; \
	  if [ -z "$(3)" ]; then \
	    if [ $$$$code -eq 0 ] && grep -qx 'FLOORPLAN PASS $(1)' $(CHECKS_DIR)/floorplan/$(2).log; then exit 0; fi; \
	    grep -q '^FLOORPLAN FAIL' $(CHECKS_DIR)/floorplan/$(2).log || tail -5 $(CHECKS_DIR)/floorplan/$(2).log; \
	    echo "$(2): FAIL"; exit 1; \
	  fi; \
	  missed=1; \
	  for rule in $$$$(echo '$(FLOORPLAN_MISSES_$(1))' | tr ' |' '_ '); do \
	    grep -q "^FLOORPLAN $$$${rule//_/ }.*MISS" $(CHECKS_DIR)/floorplan/$(2).log || { echo "$(2): no miss of $$$${rule//_/ }"; missed=0; }; \
	  done; \
	  if [ $$$$code -ne 0 ] && [ $$$$missed -eq 1 ] && grep -q '^FLOORPLAN FAIL $(1)' $(CHECKS_DIR)/floorplan/$(2).log; then \
	    echo "$(2): fails as expected"; \
	  else \
	    echo "$(2): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_run,$(level),check-floorplan-$(level),)))
$(eval $(call floorplan_run,rtb_tracker,check-floorplan-fault-rtb_tracker,tests/cases/floorplan_faults_rtb_tracker.tcl))
$(eval $(call floorplan_run,calne_rtb,check-floorplan-fault-calne_rtb,tests/cases/floorplan_faults_calne_rtb.tcl))

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-floorplan-fault: check-floorplan-fault-rtb_tracker check-floorplan-fault-calne_rtb
