# BANK TESTBENCH
BANK_TB_DIR := $(BUILD)/tb/bank
BANK_TB_FILES := rtl/common/rtb_pkg.sv \
  $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) \
  tb/bank/rtb_bank_tb.sv
BANK_TB_PERIOD_NS := 0.909

# One run a word; commas separate the plusargs of a run.
BANK_TB_RUNS := test=basic test=lead test=order test=credits test=ecc test=conflict test=starve test=reset \
  test=random test=random,seed=2 test=random,seed=3

.PHONY: test-bank
test-bank: $(BANK_TB_DIR)/rtb_bank_tb
	@failed=0; \
	for run in $(BANK_TB_RUNS); do \
	  log=$(BANK_TB_DIR)/$${run//[=,]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(BANK_TB_DIR)/rtb_bank_tb +$${run//,/ +} +period_ns=$(BANK_TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    printf '%-22s pass %6.2f s\n' "$$run" "$$seconds"; \
	  else \
	    printf '%-22s FAIL %6.2f s  %s\n' "$$run" "$$seconds" "$$(grep -m1 -E 'BENCH FAIL|ERROR|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BANK_TB_DIR)/rtb_bank_tb: $(BANK_TB_FILES) tb/bank/bank.mk
	mkdir -p $(BANK_TB_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module rtb_bank_tb \
	  -Mdir $(BANK_TB_DIR)/obj -o rtb_bank_tb $(BANK_TB_FILES) > $(BANK_TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BANK_TB_DIR)/build.log; exit 1; }
	cp $(BANK_TB_DIR)/obj/rtb_bank_tb $@
