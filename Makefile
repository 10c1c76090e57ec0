# calne-rtb: RTL, benches, protocol models, synthesis, layout and sign-off of the three levels.
SHELL := /bin/bash
BUILD := build
LEVELS := rtb_bank rtb_tracker calne_rtb
SIGNOFF ?= signoff

.PHONY: all test ci signoff signoff-runs signoff-checks clean
all: test

include tb/tracker/tracker.mk
include tb/tracker/ack_cdc.mk
include tb/bank/bank.mk
include tb/top/top.mk
include model/model.mk
include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include eco/flow.mk
include checks/probe/probe.mk
include checks/formal/formal.mk
include checks/unit/unit.mk

test: test-tracker test-ack-cdc test-bank test-top

# PLACED NETLIST
$(BUILD)/%/place.v: $(BUILD)/%/place.odb flow/write_netlist.tcl
	RESULTS=$(BUILD)/$* STAGE=place $(LAYOUT_RUN) flow/write_netlist.tcl > $(BUILD)/$*/logs/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/write_netlist.log; exit 1; }

# CONTINUOUS INTEGRATION
# Sources, benches, coverage and mutants at every level, the flow of the bank (the partition placed four times)
# through placement with its netlist proved equal to the RTL, the early constraint
# check on every level, and the write queue unit bench with its run on the copy without the hazard compare.
CI_MAIN := rtb_bank
CI_CHECKS := lock,design,bench,coverage,mutants

ci: ci-sources ci-flow ci-early check-xreset test-ack-cdc test-write-queue-unit test-write-queue-unit-mutant

.PHONY: ci-sources ci-flow ci-early
ci-sources:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/ci/$$level || exit 1; \
	done

ci-flow: $(BUILD)/$(CI_MAIN)/place.v $(BUILD)/$(CI_MAIN)/stitch.odb
	$(MAKE) equiv-$(CI_MAIN) EQUIV_NETLIST_$(CI_MAIN)=$(BUILD)/$(CI_MAIN)/place.v
	$(MAKE) check-floorplan-$(CI_MAIN)

ci-early: $(BUILD)/$(CI_MAIN)/place.odb synth-rtb_tracker synth-calne_rtb
	$(SIGNOFF) run signoff/$(CI_MAIN).toml --early $(BUILD)/$(CI_MAIN)/place.def --out $(BUILD)/ci/$(CI_MAIN)_early
	$(SIGNOFF) run signoff/rtb_tracker.toml --early $(BUILD)/rtb_tracker/synth/rtb_tracker.v --out $(BUILD)/ci/rtb_tracker_early
	$(SIGNOFF) run signoff/calne_rtb.toml --early $(BUILD)/calne_rtb/synth/calne_rtb.v --out $(BUILD)/ci/calne_rtb_early

# SIGN-OFF
# Every level of both revisions from a clean checkout to GDS, base first, then the whole
# sign-off run of each, one at a time, and the project's own checks.
SIGNOFF_CONFIGS := rtb_bank rtb_tracker calne_rtb rtb_bank_eco calne_rtb_eco
# Each run records its figures in runs/signoff.csv, which is committed with the run's results;
# SIGNOFF_RECORD= compares them with the recorded ones instead.
SIGNOFF_RECORD ?= --record

signoff:
	$(MAKE) final-rtb_bank final-rtb_tracker
	$(MAKE) final-calne_rtb
	$(MAKE) final-rtb_bank_eco final-calne_rtb_eco
	@rm -f $(BUILD)/signoff.failed $(BUILD)/signoff.verdicts
	$(MAKE) -j2 signoff-runs signoff-checks
	@echo "SIGN-OFF SUMMARY"
	@cat $(BUILD)/signoff.verdicts
	@if [ -s $(BUILD)/signoff.failed ]; then echo "own checks: failed"; else echo "own checks: passed"; fi
	@if [ -s $(BUILD)/signoff.failed ] || grep -qv ': SIGNOFF PASS ' $(BUILD)/signoff.verdicts; then \
	  echo "not signed off"; exit 1; fi
	@echo "signed off"

# The sign-off runs follow one another; the project's own checks read only the built
# layouts, so they run beside them, one at a time. Each run's last line is its verdict,
# which the summary lists; a run that ends without one counts as not signed off.
signoff-runs:
	@mkdir -p $(BUILD)/signoff-logs
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $(SIGNOFF_RECORD) signoff/$$config.toml 2>&1 | tee $(BUILD)/signoff-logs/$$config.log; \
	  echo "$$config: $$(tail -n 1 $(BUILD)/signoff-logs/$$config.log) " >> $(BUILD)/signoff.verdicts; \
	done

signoff-checks:
	$(MAKE) -k check-xreset flat-timing flat-timing-eco scan-flush-rtb_bank scan-flush-rtb_tracker scan-flush-calne_rtb \
	  scan-flush-rtb_bank_eco scan-flush-calne_rtb_eco measure-rtb_bank measure-rtb_tracker measure-calne_rtb check-handoff-sdc \
	  || echo checks >> $(BUILD)/signoff.failed

clean:
	rm -rf $(BUILD)/*
