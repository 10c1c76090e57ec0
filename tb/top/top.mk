# TOP TESTBENCH
TOP_TB_DIR := $(BUILD)/tb/top
TOP_TB_FILES := rtl/common/rtb_pkg.sv \
  $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/tracker/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) \
  tb/top/calne_rtb_tb.sv
TOP_TB_PERIOD_NS := 0.909

# One run a word; commas separate the plusargs of a run. The workload comes first.
TOP_TB_RUNS := test=workload test=oneflit test=replay test=timeout test=retry test=ecc test=full test=txreset \
  test=rxreset test=starve test=backpressure test=workload,seed=2

.PHONY: test-top
test-top: $(TOP_TB_DIR)/calne_rtb_tb
	@failed=0; \
	for run in $(TOP_TB_RUNS); do \
	  log=$(TOP_TB_DIR)/$${run//[=,]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(TOP_TB_DIR)/calne_rtb_tb +$${run//,/ +} +period_ns=$(TOP_TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    printf '%-22s pass %6.2f s  %s\n' "$$run" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-22s FAIL %6.2f s  %s\n' "$$run" "$$seconds" "$$(grep -m1 -E 'BENCH FAIL|ERROR|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

$(TOP_TB_DIR)/calne_rtb_tb: $(TOP_TB_FILES) tb/top/top.mk
	mkdir -p $(TOP_TB_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module calne_rtb_tb \
	  -Mdir $(TOP_TB_DIR)/obj -o calne_rtb_tb $(TOP_TB_FILES) > $(TOP_TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TOP_TB_DIR)/build.log; exit 1; }
	cp $(TOP_TB_DIR)/obj/calne_rtb_tb $@
