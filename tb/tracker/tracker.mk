TRACKER_DIR := $(BUILD)/tb/tracker
TRACKER_VERILATOR ?= verilator
TRACKER_PERIOD_NS := 0.909

TRACKER_SOURCES := rtl/common/rtb_pkg.sv \
  $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tracker/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) \
  tb/tracker/rtb_tracker_env.sv

# Runs of the default bench: test name, then seed
TRACKER_RUNS := random:1 random:2 full:1 r4:1 r5:1 r6:1 r7:1 retry:1 races:1 meta:1 txreset:1 rxreset:1

# Runs of the bench at SLOTS = 192; alloc_order, replay_order and order_load test the rotating order of the
# allocator and of the replay issue
TRACKER_192_RUNS := range:1 range:2 alloc_order:1 replay_order:1 order_load:1 order_load:2

TRACKER_BIN := $(TRACKER_DIR)/rtb_tracker_tb/rtb_tracker_tb
TRACKER_192_BIN := $(TRACKER_DIR)/rtb_tracker_192_tb/rtb_tracker_192_tb

.PHONY: test-tracker

define tracker_build
$(TRACKER_DIR)/$(1)/$(1): $(TRACKER_SOURCES) tb/tracker/$(1).sv
	mkdir -p $(TRACKER_DIR)/$(1)
	$(TRACKER_VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module $(1) \
	  -Mdir $(TRACKER_DIR)/$(1) -o $(1) $(TRACKER_SOURCES) tb/tracker/$(1).sv > $(TRACKER_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(TRACKER_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call tracker_build,rtb_tracker_tb))
$(eval $(call tracker_build,rtb_tracker_192_tb))

test-tracker: $(TRACKER_BIN) $(TRACKER_192_BIN)
	@mkdir -p $(TRACKER_DIR)/logs
	@pass=0; fail=0; \
	for entry in $(addprefix rtb_tracker_tb/,$(TRACKER_RUNS)) $(addprefix rtb_tracker_192_tb/,$(TRACKER_192_RUNS)); do \
	  top=$${entry%%/*}; run=$${entry#*/}; test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(TRACKER_DIR)/logs/$$top.$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(TRACKER_DIR)/$$top/$$top +test=$$test +seed=$$seed +period_ns=$(TRACKER_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); printf '%-20s %-12s seed %s  pass  %5.2f s\n' $$top $$test $$seed $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf '%-20s %-12s seed %s  FAIL  %5.2f s  %s\n' $$top $$test $$seed $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
