# README TABLE OF TARGETS
# The table is written from the whole sign-off run of each level under $(BUILD)/signoff and from the outputs of the
# own checks. These targets read them and never rebuild them.
TARGET_TABLE_DIR ?= $(BUILD)/target_table
TARGET_TABLE_README ?= README.rst
TARGET_TABLE_FLAT ?= $(if $(FLAT_DIR),$(FLAT_DIR),$(BUILD)/wrw_top/flat)

# $(call target_table,README)
target_table = $(PYTHON) scripts/target_table.py --build $(BUILD) --flat $(TARGET_TABLE_FLAT) \
  --bist-hier $(BIST_HIER_DIR) --collar $(COLLAR_DIR) --limits signoff --readme $(1)

.PHONY: target-table check-target-table check-target-table-fault check-target-table-missing
target-table:
	$(call target_table,$(TARGET_TABLE_README)) --write

check-target-table:
	$(call target_table,$(TARGET_TABLE_README)) --check

# A fresh table in a copy of the README, with the chase loop one cycle longer. The check must fail on that row alone.
TARGET_TABLE_FAULT_ROW := chase loop

check-target-table-fault:
	@mkdir -p $(TARGET_TABLE_DIR)
	@cp $(TARGET_TABLE_README) $(TARGET_TABLE_DIR)/fresh.rst
	@$(call target_table,$(TARGET_TABLE_DIR)/fresh.rst) --write > $(TARGET_TABLE_DIR)/fresh.log 2>&1 \
	  || { cat $(TARGET_TABLE_DIR)/fresh.log; echo "check-target-table-fault: no table from this build"; exit 1; }
	@awk -v row='   * - $(TARGET_TABLE_FAULT_ROW)' '$$0 == row { found = NR } \
	  found && NR == found + 2 && match($$0, /[0-9]+/) { \
	    $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 1) substr($$0, RSTART + RLENGTH) } \
	  { print }' $(TARGET_TABLE_DIR)/fresh.rst > $(TARGET_TABLE_DIR)/edited.rst
	@if cmp -s $(TARGET_TABLE_DIR)/fresh.rst $(TARGET_TABLE_DIR)/edited.rst; then \
	  echo "check-target-table-fault: the copy holds no edited figure"; exit 1; fi
	@if $(call target_table,$(TARGET_TABLE_DIR)/edited.rst) --check > $(TARGET_TABLE_DIR)/edited.log 2>&1; then \
	  echo "check-target-table-fault: the check passed an edited figure"; exit 1; \
	elif test "$$(grep -c "^target_table: row '" $(TARGET_TABLE_DIR)/edited.log)" = 1 \
	    && grep -q "^target_table: row '$(TARGET_TABLE_FAULT_ROW)', measured:" $(TARGET_TABLE_DIR)/edited.log; then \
	  echo "check-target-table-fault: failed as it must: $$(grep -m1 "^target_table: row '" $(TARGET_TABLE_DIR)/edited.log)"; \
	else \
	  cat $(TARGET_TABLE_DIR)/edited.log; echo "check-target-table-fault: failed for another reason"; exit 1; \
	fi

# A copy of the sign-off runs in which the reorder's DRC report lacks the count of windows that its deck checked.
# The generator must stop on it rather than print the row without that figure.
TARGET_TABLE_FAULT_LEVEL := wrw_reorder
TARGET_TABLE_FAULT_SIGNOFF := $(TARGET_TABLE_DIR)/signoff

check-target-table-fault: check-target-table-missing

check-target-table-missing:
	@rm -rf $(TARGET_TABLE_FAULT_SIGNOFF)
	@for level in $(LEVELS); do \
	  mkdir -p $(TARGET_TABLE_FAULT_SIGNOFF)/$$level; \
	  ln -s $(abspath $(BUILD))/signoff/$$level/* $(TARGET_TABLE_FAULT_SIGNOFF)/$$level/; \
	done
	@rm $(TARGET_TABLE_FAULT_SIGNOFF)/$(TARGET_TABLE_FAULT_LEVEL)/report.json
	@$(PYTHON) tests/faults/drop_report_note.py $(BUILD)/signoff/$(TARGET_TABLE_FAULT_LEVEL)/report.json drc windows \
	  $(TARGET_TABLE_FAULT_SIGNOFF)/$(TARGET_TABLE_FAULT_LEVEL)/report.json
	@if $(call target_table,$(TARGET_TABLE_README)) --signoff $(TARGET_TABLE_FAULT_SIGNOFF) \
	    > $(TARGET_TABLE_DIR)/missing.log 2>&1; then \
	  echo "check-target-table-missing: a table without the DRC windows of $(TARGET_TABLE_FAULT_LEVEL)"; exit 1; \
	elif grep -q "^target_table: missing .*/$(TARGET_TABLE_FAULT_LEVEL)/report.json: note of drc .*windows" \
	    $(TARGET_TABLE_DIR)/missing.log; then \
	  echo "check-target-table-missing: failed as it must:" \
	    "$$(grep -m1 '^target_table: missing' $(TARGET_TABLE_DIR)/missing.log)"; \
	else \
	  cat $(TARGET_TABLE_DIR)/missing.log; echo "check-target-table-missing: failed for another reason"; exit 1; \
	fi
