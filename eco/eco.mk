# ECO REVISION
# The patches in eco/ are applied to a copy of the frozen RTL and benches, and the benches of the bank and the
# top run on the copy with the base run lists. A hunk that does not apply exactly fails the copy.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(sort $(shell find rtl tb -type f))
ECO_BANK_TB_FILES := $(addprefix $(ECO_DIR)/,$(BANK_TB_FILES))
ECO_TOP_TB_FILES := $(addprefix $(ECO_DIR)/,$(TOP_TB_FILES))

.PHONY: eco-sources test-bank-eco test-top-eco
eco-sources: $(ECO_DIR)/patched

$(ECO_DIR)/patched: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file || exit 1; \
	done
	touch $@

test-bank-eco: $(ECO_DIR)/patched
	@$(MAKE) --no-print-directory test-bank BANK_TB_DIR=$(ECO_DIR)/sim/bank 'BANK_TB_FILES=$(ECO_BANK_TB_FILES)'

test-top-eco: $(ECO_DIR)/patched
	@$(MAKE) --no-print-directory test-top TOP_TB_DIR=$(ECO_DIR)/sim/top 'TOP_TB_FILES=$(ECO_TOP_TB_FILES)'
