# EQUIVALENCE OF EACH LEVEL'S NETLIST WITH ITS RTL
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib

EQUIV_CLOCKS_rtb_bank := tx_clk
EQUIV_CLOCKS_rtb_tracker := tx_clk rx_clk
EQUIV_CLOCKS_calne_rtb := tx_clk rx_clk
EQUIV_BOXES_calne_rtb := rtb_bank rtb_tracker

# The netlist under test: the synthesized one until the flow writes a later one with scan.
EQUIV_NETLIST_rtb_bank ?= $(BUILD)/rtb_bank/synth/rtb_bank.v
EQUIV_NETLIST_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/rtb_tracker.v
EQUIV_NETLIST_calne_rtb ?= $(BUILD)/calne_rtb/synth/calne_rtb.v

# The synthesis stages serve as hints for any later netlist of the same level.
EQUIV_STAGES_rtb_bank ?= $(BUILD)/rtb_bank/synth/stages
EQUIV_STAGES_rtb_tracker ?= $(BUILD)/rtb_tracker/synth/stages
EQUIV_STAGES_calne_rtb ?= $(BUILD)/calne_rtb/synth/stages

# Under golden_x: free an x of the reference (such as the default of a case that never
# happens) must be matched whatever it holds, so the findings are printed but do not stop the run.
# The checker refuses a path through a symbolic link, so it runs in the resolved build folder.
EQUIV_ROOT = $(realpath $(BUILD))/equivalence

# $(1) level, $(2) target name, $(3) fault file or nothing, $(4) the exit code that passes
define equiv_run
.PHONY: $(2)
$(2): $(EQUIV_NETLIST_$(1)) tools/eqcheck.mk tools/eqcheck.py $(3)
	@test -n "$(SYNTH_RTL_$(1))" || { echo "EQUIVALENCE $(1): no RTL file list"; exit 1; }
	@test -d $(EQUIV_STAGES_$(1)) || { echo "EQUIVALENCE $(1): no synthesis stages"; exit 1; }
	@echo "EQUIVALENCE $(1): $(EQUIV_NETLIST_$(1)) against the RTL, in $(EQUIV_ROOT)/$(2)"
	@rm -rf $(EQUIV_ROOT)/$(2)
	@mkdir -p $(EQUIV_ROOT)/$(2)/in
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  --remove-port scan_out --findings $(EQUIV_ROOT)/$(2)/in/ref.findings -o $(EQUIV_ROOT)/$(2)/in/ref.v \
	  $(COMMON_RTL) $(SYNTH_RTL_$(1)) > $(EQUIV_ROOT)/$(2)/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/$(2)/ref.log; exit 1; }
	@sed -n 's/^\(x\|z\|undriven\|full_case\|parallel_case\|latch\|async\|stop\) /reference finding: &/p' \
	  $(EQUIV_ROOT)/$(2)/in/ref.findings
	@! grep -q '^stop ' $(EQUIV_ROOT)/$(2)/in/ref.findings || { echo "EQUIVALENCE $(1): no reference"; exit 1; }
	@python3 tools/eqcheck.py netlist --top $(1) --remove-port scan_out $(if $(3),--fault $(3)) \
	  $(EQUIV_NETLIST_$(1)) $(EQUIV_ROOT)/$(2)/in/net.v
	@cp -r $(EQUIV_STAGES_$(1)) $(EQUIV_ROOT)/$(2)/in/stages
	@python3 tools/eqcheck.py job --top $(1) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) \
	  $(addprefix --liberty ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	  $(EQUIV_ROOT)/$(2)/job.yaml
	@cd $(EQUIV_ROOT)/$(2) && { timeout $$$$(($(EQUIV_WALL_S) + 300)) $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$$$? > exit_code; }; \
	  python3 $(CURDIR)/tools/eqcheck.py summary --top $(1) report.json; \
	  grep -m1 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c1-400; \
	  code=$$$$(cat exit_code); \
	  if [ "$$$$code" = "$(4)" ]; then echo "$(2): pass (exit $$$$code)"; else echo "$(2): FAIL (exit $$$$code, $(4) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_run,$(level),equiv-$(level),,0)))

# The fault swaps two outputs of the bank's netlist, so the check must find a difference (exit 1).
$(eval $(call equiv_run,rtb_bank,equiv-fault,tests/cases/equivalence_swap_rtb_bank.txt,1))

.PHONY: equiv
equiv: $(addprefix equiv-,$(LEVELS))
