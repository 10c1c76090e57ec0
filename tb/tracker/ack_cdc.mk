# ACKNOWLEDGMENT CROSSING UNIT BENCH
# rtb_ack_cdc alone with the tracker's two reset synchronizers (tb/tracker/rtb_ack_cdc_tb.sv). rx_rst_n falls a
# few picoseconds before an rx_clk edge while an acknowledgment is offered, and the bench forces at that edge the
# outcome that a late reset at some registers allows. Every word that the tx side delivers is checked against the
# words transferred after the last tx reset. A run passes only when its last line is ACK CDC PASS.
ACK_CDC_DIR := $(BUILD)/tb/ack_cdc
ACK_CDC_VERILATOR ?= verilator

ACK_CDC_SOURCES := rtl/common/rtb_pkg.sv rtl/common/rtb_sync2.sv rtl/common/rtb_rst_sync.sv rtl/tracker/rtb_ack_cdc.sv \
  tb/tracker/rtb_ack_cdc_tb.sv

# Runs: registers held at the split edge (both: in_any and rx_request, any: in_any alone, none), then the lead of
# the rx_rst_n fall on that edge in ps, then the tx_clk phase in ps
ACK_CDC_RUNS := both:5:0 both:50:0 both:400:0 both:995:0 both:5:300 any:5:0 \
  none:5:0 none:50:0 none:400:0 none:995:0 none:5:300

ACK_CDC_BIN := $(ACK_CDC_DIR)/obj/rtb_ack_cdc_tb

.PHONY: test-ack-cdc

$(ACK_CDC_BIN): $(ACK_CDC_SOURCES) tb/tracker/ack_cdc.mk
	mkdir -p $(ACK_CDC_DIR)/obj
	$(ACK_CDC_VERILATOR) --binary --timing --assert --timescale 1ps/1fs -j 2 --top-module rtb_ack_cdc_tb \
	  -Mdir $(ACK_CDC_DIR)/obj -o rtb_ack_cdc_tb $(ACK_CDC_SOURCES) > $(ACK_CDC_DIR)/build.log 2>&1 \
	  || { tail -20 $(ACK_CDC_DIR)/build.log; exit 1; }

test-ack-cdc: $(ACK_CDC_BIN)
	@mkdir -p $(ACK_CDC_DIR)/logs
	@pass=0; fail=0; \
	for run in $(ACK_CDC_RUNS); do \
	  hold=$${run%%:*}; rest=$${run#*:}; offset=$${rest%%:*}; phase=$${rest#*:}; \
	  log=$(ACK_CDC_DIR)/logs/$$hold.$$offset.$$phase.log; \
	  timeout 120 $(ACK_CDC_BIN) +hold=$$hold +offset_ps=$$offset +tx_phase_ps=$$phase > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "ACK CDC PASS" ]; then \
	    pass=$$((pass + 1)); printf 'rtb_ack_cdc_tb hold %-4s offset %3s ps phase %3s ps  pass\n' $$hold $$offset $$phase; \
	  else \
	    fail=$$((fail + 1)); printf 'rtb_ack_cdc_tb hold %-4s offset %3s ps phase %3s ps  FAIL  %s\n' $$hold $$offset $$phase \
	      "$$(grep -m1 -E 'ACK CDC (ERROR|FAIL)' $$log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
