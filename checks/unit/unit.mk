# WRITE QUEUE UNIT BENCH
# The top's steering, write queue, replay and egress modules with bench stand-ins for the ingress stage, the tracker
# and the banks (checks/unit/). The banks' write-ready has long low stretches, so replay requests meet writes of
# their slot still queued (doc/spec.rst, Write queue hazard). The bench checks every replayed flit against the data
# written, counts the requests that met a queued write and fails when there are none. A run without a verdict line
# fails the target.
UNIT_DIR := $(BUILD)/unit
UNIT_SEED := 1
UNIT_CYCLES := 100000
UNIT_RTL := rtl/common/rtb_pkg.sv rtl/common/rtb_icg.sv rtl/top/rtb_response_merge.sv rtl/top/rtb_write_queue.sv \
  rtl/top/rtb_steer.sv rtl/top/rtb_replay_buffer.sv rtl/top/rtb_replay.sv rtl/top/rtb_egress.sv
UNIT_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv checks/unit/rtb_unit_bank.sv checks/unit/rtb_write_queue_unit_tb.sv

# The bench takes the write queue depth of calne_rtb, so that the unit is the one the top builds.
unit_depth = $(shell sed -n 's/^ *localparam int WRITE_DEPTH = \([0-9][0-9]*\);.*/\1/p' $(1))

# $(1) folder, $(2) sources of the design, $(3) the revision's calne_rtb.sv
define unit_build
	@test -n "$(call unit_depth,$(3))" || { echo "unit bench: no WRITE_DEPTH in $(3)"; exit 1; }
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module rtb_write_queue_unit_tb \
	  -GWRITE_DEPTH=$(call unit_depth,$(3)) -Mdir $(1)/obj -o rtb_write_queue_unit_tb $(2) $(UNIT_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
	cp $(1)/obj/rtb_write_queue_unit_tb $(1)/rtb_write_queue_unit_tb
endef

# $(1) folder; prints the bench's lines and the run time, and sets the shell's verdict
define unit_run
	start=$$(date +%s.%N); \
	timeout 600 $(1)/rtb_write_queue_unit_tb +seed=$(UNIT_SEED) +cycles=$(UNIT_CYCLES) > $(1)/run.log 2>&1; \
	seconds=$$(awk -v end=$$(date +%s.%N) -v start=$$start 'BEGIN { print end - start }'); \
	grep -E '^UNIT' $(1)/run.log; \
	printf 'run time %.1f s (%s)\n' $$seconds $(1)/run.log
endef

$(UNIT_DIR)/base/rtb_write_queue_unit_tb: $(UNIT_RTL) $(UNIT_BENCH) rtl/top/calne_rtb.sv checks/unit/unit.mk
	$(call unit_build,$(UNIT_DIR)/base,$(UNIT_RTL),rtl/top/calne_rtb.sv)

# ECO REVISION
# The bench's sources with eco/rtl.patch applied. Where the patch changes none of them, the base run covers the ECO
# revision and the bench is not built again.
$(UNIT_DIR)/eco/patched: $(UNIT_RTL) rtl/top/calne_rtb.sv eco/rtl.patch checks/unit/unit.mk
	rm -rf $(UNIT_DIR)/eco/rtl $@
	mkdir -p $(UNIT_DIR)/eco
	cp -r rtl $(UNIT_DIR)/eco/
	patch -p1 -d $(UNIT_DIR)/eco --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < eco/rtl.patch
	touch $@

$(UNIT_DIR)/eco/rtb_write_queue_unit_tb: $(UNIT_DIR)/eco/patched $(UNIT_BENCH) checks/unit/unit.mk
	$(call unit_build,$(UNIT_DIR)/eco,$(addprefix $(UNIT_DIR)/eco/,$(UNIT_RTL)),$(UNIT_DIR)/eco/rtl/top/calne_rtb.sv)

.PHONY: test-write-queue-unit test-write-queue-unit-mutant
test-write-queue-unit: $(UNIT_DIR)/base/rtb_write_queue_unit_tb $(UNIT_DIR)/eco/patched
	@echo "base revision"
	@$(call unit_run,$(UNIT_DIR)/base); grep -qx 'UNIT PASS' $(UNIT_DIR)/base/run.log
	@changed=$$(for file in $(UNIT_RTL) rtl/top/calne_rtb.sv; do \
	  cmp -s $$file $(UNIT_DIR)/eco/$$file || echo $$file; done); \
	if [ -z "$$changed" ]; then \
	  echo "ECO revision: eco/rtl.patch changes none of the bench's sources, so the base run covers it"; \
	else \
	  echo "ECO revision ($$changed changed)"; \
	  $(MAKE) --no-print-directory $(UNIT_DIR)/eco/rtb_write_queue_unit_tb || exit 1; \
	  $(call unit_run,$(UNIT_DIR)/eco); grep -qx 'UNIT PASS' $(UNIT_DIR)/eco/run.log; \
	fi

# BAD INPUT
# A copy of rtb_replay.sv without the hazard compare: the reservation and the early credit return no longer wait
# for the slot's queued writes. The target passes only when the bench fails on it with replayed flits that differ
# from the data written.
UNIT_MUTANT_DIR := $(UNIT_DIR)/mutant

$(UNIT_MUTANT_DIR)/rtl/top/rtb_replay.sv: rtl/top/rtb_replay.sv checks/unit/unit.mk
	mkdir -p $(dir $@)
	sed -e 's/ && !hazard;$$/;/' -e 's/ && !arrival_hazard;$$/;/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 \
	  || { rm -f $@; echo "unit bench: the hazard compare was not removed"; exit 1; }

$(UNIT_MUTANT_DIR)/rtb_write_queue_unit_tb: $(UNIT_MUTANT_DIR)/rtl/top/rtb_replay.sv $(UNIT_RTL) $(UNIT_BENCH) \
  rtl/top/calne_rtb.sv checks/unit/unit.mk
	$(call unit_build,$(UNIT_MUTANT_DIR),$(filter-out rtl/top/rtb_replay.sv,$(UNIT_RTL)) $<,rtl/top/calne_rtb.sv)

test-write-queue-unit-mutant: $(UNIT_MUTANT_DIR)/rtb_write_queue_unit_tb
	@diff rtl/top/rtb_replay.sv $(UNIT_MUTANT_DIR)/rtl/top/rtb_replay.sv | grep '^[<>]' || true
	@$(call unit_run,$(UNIT_MUTANT_DIR))
	@if grep -q '^UNIT FAIL: .* [1-9][0-9]* replayed flits differ' $(UNIT_MUTANT_DIR)/run.log; then \
	  echo "test-write-queue-unit-mutant: the bench fails on the copy without the hazard compare, as expected"; \
	else \
	  echo "test-write-queue-unit-mutant: FAIL, the bench did not fail on a data mismatch"; exit 1; \
	fi
