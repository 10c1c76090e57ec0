# WRITE QUEUE STAY PROOF
# A bound on the stay of a flit in the top's write queue (doc/spec.rst, "Write queue hazard"), proved on
# the RTL of each revision by sby with checks/formal/rtb_write_queue_stay.sv as the harness. The tracker
# is replaced by an empty cell generated from its own port list, the SRAM cells are empty, and each is
# deleted after flattening, so their outputs are free. The kit's clock gates become flop enables
# (checks/formal/icg_enable.py). Each run passes only on the verdict it expects: PASS for the proofs, and
# FAIL (a trace) for the run with a bound below a stay that the design reaches, which shows that the check
# can fail. An undecided proof, a time-out or a missing verdict fails.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT := timeout 14400
FORMAL_ENGINE := abc pdr
FORMAL_SOURCES_base := $(CHECKS_COMMON_RTL) $(CHECKS_RTL_rtb_bank) $(sort $(wildcard rtl/top/*.sv))
FORMAL_SOURCES_eco := $(addprefix $(ECO_DIR)/,$(FORMAL_SOURCES_base))
FORMAL_TRACKER_base := rtl/tracker/rtb_tracker.sv
FORMAL_TRACKER_eco := $(ECO_DIR)/rtl/tracker/rtb_tracker.sv
FORMAL_HARNESS := checks/formal/rtb_write_queue_stay.sv checks/formal/rtb_formal_blackboxes.sv checks/formal/icg_enable.py

# $(1) run name, $(2) revision, $(3) bound in cycles, $(4) sby mode, $(5) engine, $(6) expected verdict
define formal_stay_run
.PHONY: $(1)
$(1): $(FORMAL_HARNESS) checks/formal/formal.mk $(if $(filter eco,$(2)),$(ECO_DIR)/patched,$(FORMAL_SOURCES_base))
	@rm -rf $(FORMAL_DIR)/$(1)
	@mkdir -p $(FORMAL_DIR)/$(1)
	@{ echo '(* blackbox *)'; sed -n '/^module rtb_tracker/,/);/p' $(FORMAL_TRACKER_$(2)); echo 'endmodule'; } \
	  > $(FORMAL_DIR)/$(1)/rtb_tracker_cell.sv
	@grep -q '^module rtb_tracker' $(FORMAL_DIR)/$(1)/rtb_tracker_cell.sv \
	  || { echo "$(1): no port list of rtb_tracker"; exit 1; }
	@yosys -q -l $(FORMAL_DIR)/$(1)/read.log -p 'read_slang --top rtb_write_queue_stay -G LIMIT=$(3) --ignore-assertions \
	  $(FORMAL_SOURCES_$(2)) $(FORMAL_DIR)/$(1)/rtb_tracker_cell.sv checks/formal/rtb_formal_blackboxes.sv \
	  checks/formal/rtb_write_queue_stay.sv; hierarchy -top rtb_write_queue_stay; proc; flatten; \
	  add -assert stay_ok; add -assume credit_ok; delete t:fakeram_256x64 t:rtb_tracker; \
	  memory -nomap; memory_map; opt_clean; write_rtlil $(FORMAL_DIR)/$(1)/flat.il' > /dev/null \
	  || { tail -20 $(FORMAL_DIR)/$(1)/read.log; exit 1; }
	@python3 checks/formal/icg_enable.py $(FORMAL_DIR)/$(1)/flat.il $(FORMAL_DIR)/$(1)/model.il
	@printf '%s\n' '[options]' 'mode $(4)' 'depth 60' '' '[engines]' '$(5)' '' '[script]' 'read_rtlil model.il' \
	  'hierarchy -top rtb_write_queue_stay' 'async2sync' 'setundef -undriven -anyseq' 'opt -full' 'opt_clean' '' \
	  '[files]' '$(abspath $(FORMAL_DIR))/$(1)/model.il' > $(FORMAL_DIR)/$(1)/stay.sby
	@cd $(FORMAL_DIR)/$(1) && $(FORMAL_TIMEOUT) sby -f stay.sby > sby.log 2>&1; \
	  verdict=$$$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log | tail -1); \
	  grep -E 'summary: (engine|  failed|counterexample)' sby.log | sed 's/^SBY [0-9:]* //' | head -4; \
	  if [ "$$$$verdict" = "$(6)" ]; then echo "$(1): $$$$verdict as expected (stay bound $(3) cycles, $(2))"; \
	  else echo "$(1): FAIL (verdict '$$$$verdict', $(6) expected; $(FORMAL_DIR)/$(1)/sby.log)"; exit 1; fi
endef

$(eval $(call formal_stay_run,formal-write-queue-eco,eco,15,prove,$(FORMAL_ENGINE),PASS))
$(eval $(call formal_stay_run,formal-write-queue-base,base,1,prove,$(FORMAL_ENGINE),PASS))
# A stay of 10 cycles is reached in the ECO revision, so a bound of 9 must give a trace.
$(eval $(call formal_stay_run,formal-write-queue-low-bound,eco,9,bmc,abc bmc3,FAIL))

.PHONY: formal-write-queue
formal-write-queue: formal-write-queue-base formal-write-queue-low-bound formal-write-queue-eco
