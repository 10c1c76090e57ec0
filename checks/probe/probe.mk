# The ECO sources come from eco/eco.mk, which is included before this file.
# WRITE QUEUE HAZARD PROBE
# A measurement beside the top bench, not a check: the bench's twelve runs of each revision with
# checks/probe/rtb_write_queue_probe.sv bound into the top's write queue and replay modules. Each
# run prints the longest stay of a flit in the write queue, the shortest gap from a slot's latest
# push to a replay request for it, and the requests that found a write of their slot queued. A
# run that fails or prints no probe line fails the target.
PROBE_DIR := $(BUILD)/probe
PROBE_FILE := checks/probe/rtb_write_queue_probe.sv

$(PROBE_DIR)/base/calne_rtb_tb: $(TOP_TB_FILES) $(PROBE_FILE)
	mkdir -p $(PROBE_DIR)/base
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module calne_rtb_tb \
	  -Mdir $(PROBE_DIR)/base/obj -o calne_rtb_tb $(TOP_TB_FILES) $(PROBE_FILE) > $(PROBE_DIR)/base/build.log 2>&1 \
	  || { tail -n 40 $(PROBE_DIR)/base/build.log; exit 1; }
	cp $(PROBE_DIR)/base/obj/calne_rtb_tb $@

$(PROBE_DIR)/eco/calne_rtb_tb: $(ECO_DIR)/patched $(PROBE_FILE)
	mkdir -p $(PROBE_DIR)/eco
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module calne_rtb_tb \
	  -Mdir $(PROBE_DIR)/eco/obj -o calne_rtb_tb $(ECO_TOP_TB_FILES) $(PROBE_FILE) > $(PROBE_DIR)/eco/build.log 2>&1 \
	  || { tail -n 40 $(PROBE_DIR)/eco/build.log; exit 1; }
	cp $(PROBE_DIR)/eco/obj/calne_rtb_tb $@

.PHONY: probe-write-queue
probe-write-queue: $(PROBE_DIR)/base/calne_rtb_tb $(PROBE_DIR)/eco/calne_rtb_tb
	@failed=0; \
	for revision in base eco; do \
	  for run in $(TOP_TB_RUNS); do \
	    log=$(PROBE_DIR)/$$revision/$${run//[=,]/_}.log; \
	    $(PROBE_DIR)/$$revision/calne_rtb_tb +$${run//,/ +} +period_ns=$(TOP_TB_PERIOD_NS) > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && [ $$(grep -c '^PROBE' $$log) -eq 2 ]; then \
	      printf '%-5s %-22s %s\n' $$revision "$$run" "$$(grep '^PROBE' $$log | sed 's/^PROBE //' | tr '\n' ' ')"; \
	    else \
	      printf '%-5s %-22s FAIL %s\n' $$revision "$$run" "$$(grep -m1 -E 'BENCH FAIL|%Error' $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# WRITE QUEUE STAY SEARCH
# A measurement beside the proof of checks/formal/formal.mk, not a check: random policies of a tracker
# stand-in (checks/probe/rtb_tracker_stand_in.sv) and of the ingress drive the ECO revision's top, and the
# probe prints the longest stay of each run. The target prints how many seeds gave each longest stay. A run
# without a probe line fails it.
STAY_SEARCH_SEEDS := 800
STAY_SEARCH_CYCLES := 50000
STAY_SEARCH_FILES := $(filter-out $(ECO_DIR)/rtl/tracker/% $(ECO_DIR)/tb/top/%,$(ECO_TOP_TB_FILES)) \
  checks/probe/rtb_tracker_stand_in.sv checks/probe/rtb_stay_search_tb.sv $(PROBE_FILE)

$(PROBE_DIR)/search/rtb_stay_search_tb: $(ECO_DIR)/patched checks/probe/rtb_tracker_stand_in.sv \
  checks/probe/rtb_stay_search_tb.sv $(PROBE_FILE)
	mkdir -p $(PROBE_DIR)/search
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module rtb_stay_search_tb -Mdir $(PROBE_DIR)/search/obj -o rtb_stay_search_tb $(STAY_SEARCH_FILES) \
	  > $(PROBE_DIR)/search/build.log 2>&1 || { tail -n 40 $(PROBE_DIR)/search/build.log; exit 1; }
	cp $(PROBE_DIR)/search/obj/rtb_stay_search_tb $@

.PHONY: probe-stay-search
probe-stay-search: $(PROBE_DIR)/search/rtb_stay_search_tb
	@rm -f $(PROBE_DIR)/search/runs.txt
	@for seed in $$(seq 1 $(STAY_SEARCH_SEEDS)); do \
	  line=$$($(PROBE_DIR)/search/rtb_stay_search_tb +seed=$$seed +cycles=$(STAY_SEARCH_CYCLES) \
	    | grep -E '^POLICY|^PROBE write queue' | tr '\n' ' '); \
	  case "$$line" in *"longest stay"*) echo "$$line" >> $(PROBE_DIR)/search/runs.txt;; \
	    *) echo "probe-stay-search: seed $$seed printed no probe line"; exit 1;; esac; \
	done
	@echo "longest stay (cycles), seeds"
	@sed 's/.*longest stay \([0-9]*\) cycles.*/\1/' $(PROBE_DIR)/search/runs.txt | sort -n | uniq -c | awk '{print $$2 ", " $$1}'
	@echo "longest: $$(sed 's/.*longest stay \([0-9]*\) cycles.*/\1 &/' $(PROBE_DIR)/search/runs.txt | sort -n | tail -1 | cut -d' ' -f2-)"

# WRITE QUEUE STAY ANNEALING
# A measurement beside the proof, not a check: checks/probe/anneal/ drives the ECO revision's top cycle by
# cycle, the tracker's outputs within its credits. probe-stay-anneal replays the stimulus of
# tests/cases/write_queue_stay_15.txt and prints the longest stay; probe-stay-anneal-search runs the search
# (ANNEAL_SEED, ANNEAL_ITERATIONS) and writes its best stimulus to the build folder.
ANNEAL_DIR := $(PROBE_DIR)/anneal
ANNEAL_SEED := 22
ANNEAL_ITERATIONS := 4000000
ANNEAL_FILES := $(filter-out $(ECO_DIR)/rtl/tracker/% $(ECO_DIR)/tb/top/%,$(ECO_TOP_TB_FILES)) \
  checks/probe/anneal/rtb_tracker_pins.sv checks/probe/anneal/rtb_stay_anneal_top.sv

$(ANNEAL_DIR)/rtb_stay_anneal: $(ECO_DIR)/patched checks/probe/anneal/rtb_tracker_pins.sv \
  checks/probe/anneal/rtb_stay_anneal_top.sv checks/probe/anneal/rtb_stay_anneal.cpp
	mkdir -p $(ANNEAL_DIR)
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module rtb_stay_anneal_top \
	  -Mdir $(ANNEAL_DIR)/obj -o rtb_stay_anneal $(ANNEAL_FILES) $(abspath checks/probe/anneal/rtb_stay_anneal.cpp) \
	  > $(ANNEAL_DIR)/build.log 2>&1 || { tail -n 40 $(ANNEAL_DIR)/build.log; exit 1; }
	cp $(ANNEAL_DIR)/obj/rtb_stay_anneal $@

.PHONY: probe-stay-anneal probe-stay-anneal-search
probe-stay-anneal: $(ANNEAL_DIR)/rtb_stay_anneal tests/cases/write_queue_stay_15.txt
	@$(ANNEAL_DIR)/rtb_stay_anneal 0 0 tests/cases/write_queue_stay_15.txt > $(ANNEAL_DIR)/replay.log
	@grep '^ANNEAL' $(ANNEAL_DIR)/replay.log || { echo "probe-stay-anneal: no result line"; exit 1; }

probe-stay-anneal-search: $(ANNEAL_DIR)/rtb_stay_anneal
	@cd $(ANNEAL_DIR) && ./rtb_stay_anneal $(ANNEAL_SEED) $(ANNEAL_ITERATIONS) 2> search_$(ANNEAL_SEED).log \
	  | tee search_$(ANNEAL_SEED).out
	@echo "best stimulus: $(ANNEAL_DIR)/best_$(ANNEAL_SEED).txt"
