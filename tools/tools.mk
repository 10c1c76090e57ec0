# SYNTHESIS
GATESYN ?= gatesyn
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_SCRIPT := tools/synth.tcl
COMMON_RTL := rtl/common/rtb_pkg.sv $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SYNTH_RTL_rtb_bank := $(sort $(wildcard rtl/bank/*.sv))
SYNTH_RTL_rtb_tracker := $(sort $(wildcard rtl/tracker/*.sv))

# The top reads only the partitions' top modules, which stay black boxes.
SYNTH_RTL_calne_rtb := rtl/bank/rtb_bank.sv rtl/tracker/rtb_tracker.sv $(sort $(wildcard rtl/top/*.sv))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

define synth_level
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/$(1).v: $(SYNTH_SCRIPT) constraints/$(1).func.sdc $(COMMON_RTL) $(SYNTH_RTL_$(1))
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	$(GATESYN) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1)/synth constraints/$(1).func.sdc $(COMMON_RTL) $(SYNTH_RTL_$(1)) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(BUILD)/$(1)/synth/synth.log || true
	cat $(BUILD)/$(1)/synth/counts.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# LAYOUT
# Each call runs one script of flow/ from the repository root and exits. The
# layout tool draws no pictures, so OpenROAD's viewer makes them, offscreen.
LAYOUT_RUN ?= laypnr -no_init -no_splash -exit
LAYOUT_VIEW ?= openroad -no_init -no_splash -exit

# EQUIVALENCE AND FOUR-STATE SIMULATION
include tools/eqcheck.mk
four_state_sim = poppy sim --threads 2 --seed 1 --top $(1) -f $(2)

# TOOLS ON PATH
.PHONY: check-tools
check-tools:
	bash tools/check_tools.sh
