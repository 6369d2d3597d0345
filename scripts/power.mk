# POWER BY GROUP AND KIND
# Each level's power from the power check of its sign-off run, by group of cells and by kind, in a table for
# reading and one in TSV. The top counts each partition with the figures of the partition's own run.
POWER_DIR ?= $(BUILD)/power
POWER_LEVELS := wrw_lane wrw_reorder wrw_top
$(foreach level,$(POWER_LEVELS),$(eval POWER_SIGNOFF_DIR_$(level) ?= $(BUILD)/signoff/$(level)))
POWER_PARTITIONS_wrw_top = $(PARTITIONS)
PYTHON ?= python3

# $(call power_report,LEVEL,SIGNOFF_DIR,TSV)
# Each level's figures are printed beside release 1.3's (POWER_BEFORE).
POWER_BEFORE ?= tests/reference/release_1_3/power.toml
POWER_BEFORE_LABEL ?= release 1.3
power_report = $(PYTHON) scripts/power_report.py $(2) --limits signoff/$(1).limits.toml \
  $(foreach partition,$(POWER_PARTITIONS_$(1)),--partition $(partition)=$(POWER_SIGNOFF_DIR_$(partition))) --output $(3) \
  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-label '$(POWER_BEFORE_LABEL)')

.PHONY: power-report power-report-fault $(addprefix power-report-,$(POWER_LEVELS))
power-report: $(addprefix power-report-,$(POWER_LEVELS))

$(addprefix power-report-,$(POWER_LEVELS)): power-report-%: scripts/power_report.py
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/$*.tsv $(POWER_DIR)/$*.txt
	@$(call power_report,$*,$(POWER_SIGNOFF_DIR_$*),$(POWER_DIR)/$*.tsv) > $(POWER_DIR)/$*.txt.new \
	  2> $(POWER_DIR)/$*.log || { cat $(POWER_DIR)/$*.log; rm -f $(POWER_DIR)/$*.txt.new; exit 1; }
	@mv $(POWER_DIR)/$*.txt.new $(POWER_DIR)/$*.txt
	@cat $(POWER_DIR)/$*.txt

# The lane's run with the largest row of its instance table, a memory, left out. The report must fail on the sum.
POWER_FAULT_LEVEL := wrw_lane
POWER_FAULT_SIGNOFF = $(abspath $(POWER_SIGNOFF_DIR_$(POWER_FAULT_LEVEL)))
POWER_FAULT_DIR := $(POWER_DIR)/fault

power-report-fault: scripts/power_report.py tests/faults/drop_power_row.py
	@rm -rf $(POWER_FAULT_DIR)
	@mkdir -p $(POWER_FAULT_DIR)/signoff/power
	@ln -s $(POWER_FAULT_SIGNOFF)/report.json $(POWER_FAULT_DIR)/signoff/
	@ln -s $(POWER_FAULT_SIGNOFF)/power/clocks.log $(POWER_FAULT_DIR)/signoff/power/
	@$(PYTHON) tests/faults/drop_power_row.py $(POWER_FAULT_SIGNOFF)/power/instances.tsv \
	  $(POWER_FAULT_DIR)/signoff/power/instances.tsv
	@if $(call power_report,$(POWER_FAULT_LEVEL),$(POWER_FAULT_DIR)/signoff,$(POWER_FAULT_DIR)/$(POWER_FAULT_LEVEL).tsv) \
	    > $(POWER_FAULT_DIR)/power_report.log 2>&1; then \
	  echo "power-report-fault: the report passed an instance table without its largest row"; exit 1; \
	elif grep -q '^power_report: FAIL: the groups add up to ' $(POWER_FAULT_DIR)/power_report.log; then \
	  echo "power-report-fault: failed as it must: $$(grep -m1 '^power_report: FAIL' $(POWER_FAULT_DIR)/power_report.log)"; \
	else \
	  cat $(POWER_FAULT_DIR)/power_report.log; echo "power-report-fault: failed for another reason"; exit 1; \
	fi
