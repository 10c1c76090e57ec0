# PROJECT CHECKS
# The simulator's command line comes from tools/tools.mk as the function four_state_sim
# (arguments: top module, file list); it must run in four states and exit non-zero on $error.
CHECKS_DIR := $(BUILD)/checks
CHECKS_TIMEOUT := timeout 600

CHECKS_COMMON_RTL := rtl/common/rtb_pkg.sv $(filter-out rtl/common/rtb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHECKS_MODELS := $(sort $(wildcard tb/models/*.sv))
CHECKS_RTL_rtb_bank := $(sort $(wildcard rtl/bank/*.sv))
CHECKS_RTL_rtb_tracker := $(sort $(wildcard rtl/tracker/*.sv))
CHECKS_RTL_calne_rtb := $(CHECKS_RTL_rtb_bank) $(CHECKS_RTL_rtb_tracker) $(sort $(wildcard rtl/top/*.sv))

# FOUR-STATE RESET CHECK
# $(1) level, $(2) run name, $(3) file that replaces the reset synchronizer, or nothing,
# $(4) pass when the check passes, or fault when it must fail
define xreset_run
.PHONY: $(2)
$(2): checks/$(1)_xreset.sv $(CHECKS_COMMON_RTL) $(CHECKS_RTL_$(1)) $(CHECKS_MODELS) $(3)
	@mkdir -p $(CHECKS_DIR)/xreset
	@test -n '$(call four_state_sim,top,list)' \
	  || { echo "XRESET $(1): no four-state simulator (four_state_sim in tools/tools.mk)"; exit 1; }
	@printf '%s\n' $(if $(3),$(subst rtl/common/rtb_rst_sync.sv,$(3),$(CHECKS_COMMON_RTL)),$(CHECKS_COMMON_RTL)) \
	  $(CHECKS_RTL_$(1)) $(CHECKS_MODELS) checks/$(1)_xreset.sv > $(CHECKS_DIR)/xreset/$(2).f
	@$(CHECKS_TIMEOUT) $(call four_state_sim,$(1)_xreset,$(CHECKS_DIR)/xreset/$(2).f) > $(CHECKS_DIR)/xreset/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^XRESET|XRESET FAIL' $(CHECKS_DIR)/xreset/$(2).log | head -8; \
	  if [ $$$$code -eq 0 ] && grep -qx 'XRESET PASS $(1)' $(CHECKS_DIR)/xreset/$(2).log \
	    && ! grep -q 'XRESET FAIL' $(CHECKS_DIR)/xreset/$(2).log; then result=pass; \
	  elif [ $$$$code -ne 0 ] && grep -q 'XRESET FAIL $(1): .* unknown' $(CHECKS_DIR)/xreset/$(2).log; then result=fault; \
	  else result=error; tail -5 $(CHECKS_DIR)/xreset/$(2).log; fi; \
	  if [ $$$$result = $(4) ]; then echo "$(2): $$$$result as expected"; \
	  else echo "$(2): FAIL ($$$$result, exit $$$$code, $(4) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call xreset_run,$(level),check-xreset-$(level),,pass)))

.PHONY: check-xreset
check-xreset: $(addprefix check-xreset-,$(LEVELS))

# The reset synchronizer of this bad input never clears its stages, so the top is never reset.
$(eval $(call xreset_run,calne_rtb,check-xreset-fault,tests/cases/xreset_rst_sync_no_clear.sv,fault))

# FLOORPLAN AND SCAN TARGETS
# The check reads the DEF of the stitch stage: placed, with the scan chains, before the clock tree and repairs.
OPENROAD ?= openroad
FLOORPLAN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOORPLAN_DEF_rtb_bank ?= $(BUILD)/rtb_bank/stitch.def
FLOORPLAN_DEF_rtb_tracker ?= $(BUILD)/rtb_tracker/stitch.def
FLOORPLAN_DEF_calne_rtb ?= $(BUILD)/calne_rtb/stitch.def

# Targets that each bad input must miss
FLOORPLAN_MISSES_rtb_tracker := utilization|pin edge|cells in macro halos|port edges|wire layers|scan flops|scan chains
FLOORPLAN_MISSES_calne_rtb := channel

# $(1) level, $(2) run name, $(3) bad input or nothing
define floorplan_run
.PHONY: $(2)
$(2): $(BUILD)/$(1)/stitch.odb checks/floorplan.tcl flow/$(1)/settings.tcl $(3)
	@mkdir -p $(CHECKS_DIR)/floorplan
	@test -f $(FLOORPLAN_DEF_$(1)) || { echo "FLOORPLAN $(1): no placed DEF $(FLOORPLAN_DEF_$(1))"; exit 1; }
	@LEVEL=$(1) DEF=$(FLOORPLAN_DEF_$(1)) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) BUILD=$(BUILD) FAULT=$(3) \
	  $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 2 -exit checks/floorplan.tcl > $(CHECKS_DIR)/floorplan/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^(FLOORPLAN|  )' $(CHECKS_DIR)/floorplan/$(2).log; \
	  if [ -z "$(3)" ]; then \
	    if [ $$$$code -eq 0 ] && grep -qx 'FLOORPLAN PASS $(1)' $(CHECKS_DIR)/floorplan/$(2).log; then exit 0; fi; \
	    grep -q '^FLOORPLAN FAIL' $(CHECKS_DIR)/floorplan/$(2).log || tail -5 $(CHECKS_DIR)/floorplan/$(2).log; \
	    echo "$(2): FAIL"; exit 1; \
	  fi; \
	  missed=1; \
	  for rule in $$$$(echo '$(FLOORPLAN_MISSES_$(1))' | tr ' |' '_ '); do \
	    grep -q "^FLOORPLAN $$$${rule//_/ }.*MISS" $(CHECKS_DIR)/floorplan/$(2).log || { echo "$(2): no miss of $$$${rule//_/ }"; missed=0; }; \
	  done; \
	  if [ $$$$code -ne 0 ] && [ $$$$missed -eq 1 ] && grep -q '^FLOORPLAN FAIL $(1)' $(CHECKS_DIR)/floorplan/$(2).log; then \
	    echo "$(2): fails as expected"; \
	  else \
	    echo "$(2): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_run,$(level),check-floorplan-$(level),)))
$(eval $(call floorplan_run,rtb_tracker,check-floorplan-fault-rtb_tracker,tests/cases/floorplan_faults_rtb_tracker.tcl))
$(eval $(call floorplan_run,calne_rtb,check-floorplan-fault-calne_rtb,tests/cases/floorplan_faults_calne_rtb.tcl))

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-floorplan-fault: check-floorplan-fault-rtb_tracker check-floorplan-fault-calne_rtb

# MEASURED TARGETS
# The check reads the level's final layout once it exists, else its placement, and writes
# runs/<level>_measure.txt. The parasitics that the flow extracted for the level's views are
# read where they exist (CORNER stands for ss and ff), else they are estimated from the
# placement.
MEASURE_CORNERS := ss ff
MEASURE_SPEF ?= $(BUILD)/LEVEL/views/LEVEL_CORNER.spef

# Targets that each bad input must miss
MEASURE_MISSES_rtb_bank := utilization|SLVT share|clock tx_clk SS skew among registers
MEASURE_MISSES_calne_rtb := channel u_tracker-u_bank2|cells by class

# $(1) level, $(2) run name, $(3) bad input or nothing, $(4) report file
define measure_run
.PHONY: $(2)
$(2): checks/measure.tcl flow/$(1)/settings.tcl $(3)
	@mkdir -p $(CHECKS_DIR)/measure
	@def=$(BUILD)/$(1)/final.def; test -f $$$$def || def=$(BUILD)/$(1)/place.def; \
	  test -f $$$$def || { echo "MEASURE $(1): no layout ($(BUILD)/$(1)/final.def or place.def)"; exit 1; }; \
	  test -f $(NETLIST_$(1)) || { echo "MEASURE $(1): no synthesized netlist $(NETLIST_$(1))"; exit 1; }; \
	  LEVEL=$(1) DEF=$$$$def NETLIST=$(NETLIST_$(1)) SDC=constraints/$(1).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  BUILD=$(BUILD) THREADS=$(LAYOUT_THREADS) CORNERS='$(MEASURE_CORNERS)' SPEF=$(subst LEVEL,$(1),$(MEASURE_SPEF)) \
	  OUT=$(4) FAULT=$(3) $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/measure.tcl > $(CHECKS_DIR)/measure/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^(MEASURE|bad input)' $(CHECKS_DIR)/measure/$(2).log; \
	  if [ -z "$(3)" ]; then \
	    if [ $$$$code -eq 0 ] && grep -qx 'MEASURE PASS $(1)' $(CHECKS_DIR)/measure/$(2).log; then exit 0; fi; \
	    grep -q '^MEASURE FAIL' $(CHECKS_DIR)/measure/$(2).log || tail -5 $(CHECKS_DIR)/measure/$(2).log; \
	    echo "$(2): FAIL"; exit 1; \
	  fi; \
	  missed=1; \
	  IFS='|' read -ra rules <<< '$(MEASURE_MISSES_$(1))'; \
	  for rule in "$$$${rules[@]}"; do \
	    grep -q "^MEASURE $$$$rule .*MISS$$$$" $(CHECKS_DIR)/measure/$(2).log || { echo "$(2): no miss of $$$$rule"; missed=0; }; \
	  done; \
	  if [ $$$$code -ne 0 ] && [ $$$$missed -eq 1 ] && grep -q '^MEASURE FAIL $(1)' $(CHECKS_DIR)/measure/$(2).log; then \
	    echo "$(2): fails as expected"; \
	  else \
	    echo "$(2): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(foreach level,$(LEVELS),$(eval $(call measure_run,$(level),measure-$(level),,runs/$(level)_measure.txt)))
$(eval $(call measure_run,rtb_bank,measure-fault-rtb_bank,tests/cases/measure_faults_rtb_bank.tcl,$(CHECKS_DIR)/measure/measure-fault-rtb_bank.txt))
$(eval $(call measure_run,calne_rtb,measure-fault-calne_rtb,tests/cases/measure_faults_calne_rtb.tcl,$(CHECKS_DIR)/measure/measure-fault-calne_rtb.txt))

.PHONY: measure measure-fault
measure: $(addprefix measure-,$(LEVELS))
measure-fault: measure-fault-rtb_bank measure-fault-calne_rtb

# INSERTED CELLS BY ROOT
# Each class of cells that the layout inserts in a level's final database, grouped by the
# driver at the root of the net tree that they serve, with its loads and spread; the class
# totals must equal those of the level's measurement in runs/<level>_measure.txt. The
# terminal shows each class's largest groups, and build/checks/layout_cells/<run>.txt holds
# all of them. The check reads the database as it is and rebuilds nothing.
LAYOUT_CELLS_DIR := $(CHECKS_DIR)/layout_cells

# Lines that the bad input must give
LAYOUT_CELLS_MISSES := ^CELLS UNCLASSED stray_buffer |^CELLS NO ROOT hold999999: |^CELLS TOTAL class=setup_repair_buffers .* MISS|^CELLS TOTAL class=hold_buffers .* MISS

# $(1) level, $(2) run name, $(3) bad input or nothing
define layout_cells_run
.PHONY: $(2)
$(2): checks/layout_cells.tcl flow/$(1)/settings.tcl $(3)
	@mkdir -p $(LAYOUT_CELLS_DIR)
	@test -f $(BUILD)/$(1)/final.odb || { echo "CELLS $(1): no final database $(BUILD)/$(1)/final.odb"; exit 1; }
	@LEVEL=$(1) ODB=$(BUILD)/$(1)/final.odb NETLIST=$(NETLIST_$(1)) MEASURE=runs/$(1)_measure.txt THREADS=$(LAYOUT_THREADS) \
	  OUT=$(LAYOUT_CELLS_DIR)/$(2).txt FAULT=$(3) $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/layout_cells.tcl \
	  > $(LAYOUT_CELLS_DIR)/$(2).log 2>&1; \
	  code=$$$$?; \
	  grep -E '^(CELLS|bad input)' $(LAYOUT_CELLS_DIR)/$(2).log; \
	  if [ -z "$(3)" ]; then \
	    if [ $$$$code -eq 0 ] && grep -qx 'CELLS PASS $(1)' $(LAYOUT_CELLS_DIR)/$(2).log; then exit 0; fi; \
	    grep -q '^CELLS FAIL' $(LAYOUT_CELLS_DIR)/$(2).log || tail -5 $(LAYOUT_CELLS_DIR)/$(2).log; \
	    echo "$(2): FAIL"; exit 1; \
	  fi; \
	  missed=1; \
	  IFS='|' read -ra rules <<< '$(LAYOUT_CELLS_MISSES)'; \
	  for rule in "$$$${rules[@]}"; do \
	    grep -qE "$$$$rule" $(LAYOUT_CELLS_DIR)/$(2).log || { echo "$(2): no line $$$$rule"; missed=0; }; \
	  done; \
	  if [ $$$$code -ne 0 ] && [ $$$$missed -eq 1 ] && grep -q '^CELLS FAIL $(1)' $(LAYOUT_CELLS_DIR)/$(2).log; then \
	    echo "$(2): fails as expected"; \
	  else \
	    echo "$(2): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(foreach level,$(LEVELS),$(eval $(call layout_cells_run,$(level),layout-cells-$(level),)))
$(eval $(call layout_cells_run,calne_rtb,layout-cells-fault,tests/cases/layout_cells_faults.tcl))

.PHONY: layout-cells
layout-cells: $(addprefix layout-cells-,$(LEVELS))

# FLAT TIMING
# The top is linked with every level's netlist and timed in each mode at the slow and fast
# corners. Sign-off needs the final netlists and the parasitics extracted with each level's
# views (CORNER stands for ss and ff); until the flow has written them for every level, the
# placed databases stand in, with wires estimated from the placement, and the record says
# that it is not sign-off.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_TOP := calne_rtb
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_NETLIST ?= $(BUILD)/LEVEL/views/LEVEL.v
FLAT_SPEF ?= $(BUILD)/LEVEL/views/LEVEL_CORNER.spef
FLAT_RECORD ?= runs/flat_timing.rst

flat_netlist = $(subst LEVEL,$(1),$(FLAT_NETLIST))
flat_spef = $(subst CORNER,$(2),$(subst LEVEL,$(1),$(FLAT_SPEF)))
FLAT_FINAL := $(if $(strip $(foreach level,$(LEVELS),$(if $(wildcard $(call flat_netlist,$(level))),,$(level))\
  $(foreach corner,$(FLAT_CORNERS),$(if $(wildcard $(call flat_spef,$(level),$(corner))),,$(level))))),0,1)

# Netlist and parasitics of a level at a corner: the final ones, or those of its placement
ifeq ($(FLAT_FINAL),1)
flat_inputs = $(1) $(call flat_netlist,$(1)) $(call flat_spef,$(1),$(2))
flat_files = $(foreach level,$(LEVELS),$(call flat_netlist,$(level)))
else
flat_inputs = $(1) $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef
flat_files = $(foreach level,$(LEVELS),$(FLAT_DIR)/$(level).v)
endif
FLAT_SOURCES := $(if $(filter 1,$(FLAT_FINAL)),final extracted,placed estimated)

define flat_placed_level
.PHONY: $(FLAT_DIR)/$(1).v
$(FLAT_DIR)/$(1).v: checks/flat_netlist.tcl
	@mkdir -p $(FLAT_DIR)
	@test -f $(BUILD)/$(1)/place.odb || { echo "FLAT $(1): no placed database $(BUILD)/$(1)/place.odb"; exit 1; }
	@LEVEL=$(1) ODB=$(BUILD)/$(1)/place.odb OUT_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	  THREADS=$(LAYOUT_THREADS) $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/flat_netlist.tcl > $(FLAT_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/$(1).log; echo "FLAT $(1): no placed netlist"; exit 1; }
	@grep '^FLAT' $(FLAT_DIR)/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call flat_placed_level,$(level))))

# $(1) run name, $(2) mode, $(3) corner, $(4) bad input or nothing
define flat_session
$(FLAT_DIR)/$(1)/$(2)_$(3).txt: $(flat_files) checks/flat_timing.tcl constraints/$(FLAT_TOP).$(2).sdc $(4)
	@mkdir -p $(FLAT_DIR)/$(1)
	@MODE=$(2) CORNER=$(3) FINAL=$(FLAT_FINAL) OUT=$$@ FAULT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	  NETLISTS='$(foreach level,$(LEVELS),$(call flat_inputs,$(level),$(3)))' \
	  $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/$(1)/$(2)_$(3).log 2>&1 \
	  || { rm -f $$@; tail -5 $(FLAT_DIR)/$(1)/$(2)_$(3).log; echo "FLAT $(1): the $(2) $(3) session failed"; exit 1; }
endef

# $(1) run name, $(2) bad input or nothing, $(3) record file
define flat_run
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(1),$(mode),$(corner),$(2)))))
.PHONY: $(1)
$(1): $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(1)/$(mode)_$(corner).txt)) checks/flat_report.tcl
	@echo "FLAT sources: $(FLAT_SOURCES) ($(foreach level,$(LEVELS),$(word 2,$(call flat_inputs,$(level),ss))))"
	@tclsh checks/flat_report.tcl $(3) '$(FLAT_SOURCES)' $(FLAT_TOP) $$(filter %.txt,$$^) > $(FLAT_DIR)/$(1).verdict; \
	  code=$$$$?; \
	  cat $(FLAT_DIR)/$(1).verdict; \
	  if [ -z "$(2)" ]; then exit $$$$code; fi; \
	  if [ $$$$code -ne 0 ] && grep -q '^FLAT FAIL' $(FLAT_DIR)/$(1).verdict && grep -q ' PATH -' $(FLAT_DIR)/$(1)/*.txt; then \
	    echo "$(1): fails as expected"; \
	  else \
	    echo "$(1): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(eval $(call flat_run,flat-timing,,$(FLAT_RECORD)))
$(eval $(call flat_run,flat-timing-fault,tests/cases/flat_timing_slow_crossing.tcl,$(FLAT_DIR)/flat-timing-fault.rst))

# TOP'S LAUNCH AT THE PARTITION INPUTS
# The flat design of flat timing, in the functional mode at one corner, gives the least
# arrival at each partition input against the mean clock arrival of that partition's
# registers, and the flat hold slack of the paths through those inputs. Only the final
# netlists and parasitics serve, since the figures need the built clock trees; the check
# reads them where they are and rebuilds nothing.
PORT_LAUNCH_CORNER ?= ff

# Instance whose groups the bad input must leave without a figure
PORT_LAUNCH_MISSES := u_bank4

# $(1) run name, $(2) bad input or nothing
define port_launch_run
.PHONY: $(1)
$(1): checks/port_launch.tcl constraints/$(FLAT_TOP).func.sdc $(foreach level,$(LEVELS),constraints/$(level).func.sdc) $(2)
	@mkdir -p $(FLAT_DIR)/$(1)
	@log=$(FLAT_DIR)/$(1)/func_$(PORT_LAUNCH_CORNER).log; \
	  CORNER=$(PORT_LAUNCH_CORNER) FINAL=$(FLAT_FINAL) OUT=$(FLAT_DIR)/$(1)/func_$(PORT_LAUNCH_CORNER).txt FAULT=$(2) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	  NETLISTS='$(foreach level,$(LEVELS),$(call flat_inputs,$(level),$(PORT_LAUNCH_CORNER)))' \
	  $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/port_launch.tcl > $$$$log 2>&1; \
	  code=$$$$?; \
	  grep -E '^(LAUNCH|bad input)' $$$$log; \
	  if [ -z "$(2)" ]; then \
	    if [ $$$$code -eq 0 ] && grep -qx 'LAUNCH PASS' $$$$log; then exit 0; fi; \
	    grep -q '^LAUNCH FAIL' $$$$log || tail -5 $$$$log; \
	    echo "$(1): FAIL"; exit 1; \
	  fi; \
	  if [ $$$$code -ne 0 ] && grep -q '^LAUNCH FAIL' $$$$log && grep -q '^LAUNCH $(PORT_LAUNCH_MISSES) .*no figure' $$$$log; then \
	    echo "$(1): fails as expected"; \
	  else \
	    echo "$(1): FAIL (the bad input was not caught)"; exit 1; \
	  fi
endef

$(eval $(call port_launch_run,port-launch,))
$(eval $(call port_launch_run,port-launch-fault,tests/cases/port_launch_missing_instance.tcl))

# SCAN SHIFT
# Each level's latest database that the flow wrote (final back to place) is written
# out as a netlist and simulated in shift mode with cell models made from the kit's Liberty
# and a clock-gate model of the project's own. A netlist whose scan inputs all hang on a
# tie cell is not stitched, and the check fails on it.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_STAGES := final route grt cts stitch place
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_LEVELS_rtb_bank := rtb_bank
SCAN_LEVELS_rtb_tracker := rtb_tracker
SCAN_LEVELS_calne_rtb := rtb_bank rtb_tracker calne_rtb
SCAN_VERILATOR ?= verilator
# The top's simulation links the four levels' netlists, about 150,000 cells since its write
# queue grew; its build ran past ten minutes on a loaded machine and was stopped.
SCAN_BUILD_TIMEOUT := timeout 2400
SCAN_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING
scan_db = $(or $(SCAN_DB_$(1)),$(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(BUILD)/$(1)/$(stage).odb))))

# CELL MODELS
# The kit's clock gates are described by a state table, which the Liberty reader leaves out,
# so each gets a copy of the project's model under its own name.
$(SCAN_DIR)/cells.v: checks/models/asap7_clock_gate.sv
	@mkdir -p $(SCAN_DIR)
	@for lib in $(SCAN_LIBERTY); do test -f $$lib || { echo "SCAN: no Liberty file $$lib"; exit 1; }; done
	@yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { tail -5 $(SCAN_DIR)/cells.log; exit 1; }
	@for cell in $$(zcat -f $(filter %SEQ_RVT_SS_nldm_220123.lib %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SCAN_LIBERTY)) \
	    | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do \
	  sed "s/CLOCK_GATE_CELL/$$cell/" checks/models/asap7_clock_gate.sv; \
	done >> $@.tmp
	@mv $@.tmp $@

# $(1) level, $(2) run name, $(3) bad input or nothing, $(4) pass or fault
define scan_run
.PHONY: $(2)
$(2): $(SCAN_DIR)/cells.v checks/scan_netlist.tcl checks/scan_flush_check.sv checks/$(1)_scan_tb.sv $(CHECKS_MODELS) $(3)
	@rm -rf $(SCAN_DIR)/$(2)
	@mkdir -p $(SCAN_DIR)/$(2)
	@for pair in $(foreach level,$(SCAN_LEVELS_$(1)),$(level)=$(call scan_db,$(level))); do \
	  level=$$$${pair%%=*}; \
	  db=$$$${pair#*=}; \
	  test -n "$$$$db" || { echo "SCAN $(1): no stitched netlist (no database of $$$$level in $(BUILD)/$$$$level)"; exit 1; }; \
	  fault=; test "$$$$level" = $(1) && fault=$(3); \
	  LEVEL=$$$$level ODB=$$$$db OUT_DIR=$(SCAN_DIR)/$(2) FAULT=$$$$fault $(CHECKS_TIMEOUT) $(LAYOUT_RUN) checks/scan_netlist.tcl \
	    > $(SCAN_DIR)/$(2)/$$$$level.log 2>&1; \
	  code=$$$$?; \
	  grep '^SCAN\|^bad input' $(SCAN_DIR)/$(2)/$$$$level.log; \
	  test $$$$code -eq 0 || { grep -q 'no stitched netlist' $(SCAN_DIR)/$(2)/$$$$level.log || tail -5 $(SCAN_DIR)/$(2)/$$$$level.log; \
	    echo "$(2): FAIL"; exit 1; }; \
	done
	@echo "SCAN $(1): building the shift simulation"
	@cd $(SCAN_DIR)/$(2) && $(SCAN_BUILD_TIMEOUT) $(SCAN_VERILATOR) --binary --timing -j 4 --timescale 1ps/1ps \
	  --x-assign unique --x-initial unique $(SCAN_WARNINGS) --top-module $(1)_scan_tb -Mdir obj \
	  $(abspath $(SCAN_DIR)/cells.v $(filter tb/models/fakeram%,$(CHECKS_MODELS))) \
	  $(foreach level,$(SCAN_LEVELS_$(1)),$(level).v) $(abspath checks/scan_flush_check.sv checks/$(1)_scan_tb.sv) \
	  > build.log 2>&1 || { tail -20 build.log; echo "$(2): FAIL (the simulation did not build within $(SCAN_BUILD_TIMEOUT))"; exit 1; }
	@flops=0; for level in $(SCAN_LEVELS_$(1)); do \
	  copies=1; test $(1) = calne_rtb && test $$$$level != calne_rtb && \
	    copies=$$$$(grep -cE "^ *$$$$level +[^ ]+ *\(" $(SCAN_DIR)/$(2)/calne_rtb.v); \
	  flops=$$$$((flops + copies * $$$$(cat $(SCAN_DIR)/$(2)/$$$$level.flops))); \
	done; \
	$(CHECKS_TIMEOUT) $(SCAN_DIR)/$(2)/obj/V$(1)_scan_tb +verilator+rand+reset+2 +verilator+seed+1 +flops=$$$$flops \
	  > $(SCAN_DIR)/$(2)/shift.log 2>&1; \
	code=$$$$?; \
	grep '^SCAN FLUSH\|^\[.*SCAN FLUSH' $(SCAN_DIR)/$(2)/shift.log; \
	if [ $$$$code -eq 0 ] && grep -q '^SCAN FLUSH PASS $(1)' $(SCAN_DIR)/$(2)/shift.log; then result=pass; \
	elif [ $$$$code -ne 0 ] && grep -q 'SCAN FLUSH FAIL $(1)' $(SCAN_DIR)/$(2)/shift.log; then result=fault; \
	else result=error; tail -5 $(SCAN_DIR)/$(2)/shift.log; fi; \
	if [ $$$$result = $(4) ]; then echo "$(2): $$$$result as expected"; \
	else echo "$(2): FAIL ($$$$result, exit $$$$code, $(4) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call scan_run,$(level),scan-flush-$(level),,pass)))
$(eval $(call scan_run,rtb_bank,scan-flush-cut-rtb_bank,tests/cases/scan_cut_link.tcl,fault))
$(eval $(call scan_run,rtb_bank,scan-flush-swap-rtb_bank,tests/cases/scan_swap_links.tcl,fault))

.PHONY: scan-flush scan-flush-fault
scan-flush: $(addprefix scan-flush-,$(LEVELS))
scan-flush-fault: scan-flush-cut-rtb_bank scan-flush-swap-rtb_bank

# HAND-OFF CONSTRAINTS
# Each mode's SDC in a level's views must stand alone: it sources nothing, reads no
# environment variable, names no path of this machine and runs without the flow's helpers.
TCLSH ?= tclsh
HANDOFF_MODES := func shift

# Faults that the bad input must show
HANDOFF_SDC_FAULTS := sources a file|names the path /work|names the path /var/cache|reads the environment|names an absolute path|does not run alone

# $(1) run name, $(2) SDC files, $(3) pass when every file passes, or fault when the check must fail
define handoff_sdc_run
.PHONY: $(1)
$(1): checks/handoff_sdc.tcl $(2)
	@mkdir -p $(CHECKS_DIR)/handoff_sdc
	@status=0; \
	for file in $(2); do \
	  log=$(CHECKS_DIR)/handoff_sdc/$(1).$$$$(basename $$$$file).log; \
	  $(TCLSH) checks/handoff_sdc.tcl $$$$file > $$$$log 2>&1; \
	  code=$$$$?; \
	  cat $$$$log; \
	  if [ $(3) = pass ]; then \
	    [ $$$$code -eq 0 ] && grep -qx "HANDOFF SDC PASS $$$$file" $$$$log || status=1; \
	  else \
	    grep -q "^HANDOFF SDC FAIL $$$$file:" $$$$log && [ $$$$code -ne 0 ] || status=1; \
	    IFS='|' read -ra faults <<< '$(HANDOFF_SDC_FAULTS)'; \
	    for text in "$$$${faults[@]}"; do \
	      grep -q "^HANDOFF SDC $$$$file:[0-9]*: $$$$text" $$$$log \
	        || { echo "$(1): no fault '$$$$text' found"; status=1; }; \
	    done; \
	  fi; \
	done; \
	if [ $$$$status -eq 0 ]; then echo "$(1): $(3) as expected"; else echo "$(1): FAIL ($(3) expected)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_run,check-handoff-sdc-$(level), \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/views/$(level).$(mode).sdc),pass)))
$(eval $(call handoff_sdc_run,check-handoff-sdc-fault,tests/cases/handoff_sdc_not_standalone.sdc,fault))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(addprefix check-handoff-sdc-,$(LEVELS))
