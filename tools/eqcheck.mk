# EQUIVALENCE OF EACH LEVEL'S NETLIST WITH ITS RTL
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQCHECK_LIB_DIR)/fakeram_256x64.lib $(EQCHECK_LIB_DIR)/fakeram7_64x256.lib

EQCHECK_CLOCKS_rtb_bank := tx_clk
EQCHECK_CLOCKS_rtb_tracker := tx_clk rx_clk
EQCHECK_CLOCKS_calne_rtb := tx_clk rx_clk
EQCHECK_BOXES_calne_rtb := rtb_bank rtb_tracker

# The netlist under test: the synthesized one until the flow writes a later one with scan.
EQCHECK_NETLIST_rtb_bank ?= $(BUILD)/rtb_bank/synth/rtb_bank.v
EQCHECK_NETLIST_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/rtb_tracker.v
EQCHECK_NETLIST_calne_rtb ?= $(BUILD)/calne_rtb/synth/calne_rtb.v

# The synthesis stages serve as hints for any later netlist of the same level.
EQCHECK_STAGES_rtb_bank ?= $(BUILD)/rtb_bank/synth/stages
EQCHECK_STAGES_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/stages
EQCHECK_STAGES_calne_rtb ?= $(BUILD)/calne_rtb/synth/stages

# Under golden_x: free an x of the reference (such as the default of a case that never
# happens) must be matched whatever it holds, so the findings are printed but do not stop the run.
# The checker refuses a path through a symbolic link, so it runs in the resolved build folder.
EQCHECK_ROOT = $(realpath $(BUILD))/equivalence

# $(1) level, $(2) target name, $(3) fault file or nothing, $(4) the exit code that passes
define eqcheck_run
.PHONY: $(2)
$(2): $(EQCHECK_NETLIST_$(1)) tools/eqcheck.mk tools/eqcheck.py $(3)
	@test -n "$(SYNTH_RTL_$(1))" || { echo "EQUIVALENCE $(1): no RTL file list"; exit 1; }
	@test -d $(EQCHECK_STAGES_$(1)) || { echo "EQUIVALENCE $(1): no synthesis stages"; exit 1; }
	@echo "EQUIVALENCE $(1): $(EQCHECK_NETLIST_$(1)) against the RTL, in $(EQCHECK_ROOT)/$(2)"
	@rm -rf $(EQCHECK_ROOT)/$(2)
	@mkdir -p $(EQCHECK_ROOT)/$(2)/in
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(EQCHECK_BOXES_$(1))) \
	  --remove-port scan_out --findings $(EQCHECK_ROOT)/$(2)/in/ref.findings -o $(EQCHECK_ROOT)/$(2)/in/ref.v \
	  $(COMMON_RTL) $(SYNTH_RTL_$(1)) > $(EQCHECK_ROOT)/$(2)/ref.log 2>&1 || { tail -20 $(EQCHECK_ROOT)/$(2)/ref.log; exit 1; }
	@sed -n 's/^\(x\|z\|undriven\|full_case\|parallel_case\|latch\|async\|stop\) /reference finding: &/p' \
	  $(EQCHECK_ROOT)/$(2)/in/ref.findings
	@! grep -q '^stop ' $(EQCHECK_ROOT)/$(2)/in/ref.findings || { echo "EQUIVALENCE $(1): no reference"; exit 1; }
	@python3 tools/eqcheck.py netlist --top $(1) --remove-port scan_out $(if $(3),--fault $(3)) \
	  $(EQCHECK_NETLIST_$(1)) $(EQCHECK_ROOT)/$(2)/in/net.v
	@cp -r $(EQCHECK_STAGES_$(1)) $(EQCHECK_ROOT)/$(2)/in/stages
	@python3 tools/eqcheck.py job --top $(1) $(addprefix --clock ,$(EQCHECK_CLOCKS_$(1))) \
	  $(addprefix --liberty ,$(EQCHECK_LIBS)) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) \
	  $(EQCHECK_ROOT)/$(2)/job.yaml
	@cd $(EQCHECK_ROOT)/$(2) && { timeout $$$$(($(EQCHECK_WALL_S) + 300)) $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$$$? > exit_code; }; \
	  python3 $(CURDIR)/tools/eqcheck.py summary --top $(1) report.json; \
	  grep -m1 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c1-400; \
	  code=$$$$(cat exit_code); \
	  if [ "$$$$code" = "$(4)" ]; then echo "$(2): pass (exit $$$$code)"; else echo "$(2): FAIL (exit $$$$code, $(4) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_run,$(level),eqcheck-$(level),,0)))

# The fault swaps two outputs of the bank's netlist, so the check must find a difference (exit 1).
$(eval $(call eqcheck_run,rtb_bank,eqcheck-fault,tests/cases/equivalence_swap_rtb_bank.txt,1))

.PHONY: eqcheck
eqcheck: $(addprefix eqcheck-,$(LEVELS))
