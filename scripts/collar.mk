# COLLAR RULE ON THE ROUTED NETLISTS
COLLAR_DIR ?= $(BUILD)/collar
COLLAR_LEVELS := wrw_lane wrw_reorder wrw_top
COLLAR_MEMORY_LIBS := $(sort $(foreach level,$(PARTITIONS),$(call partition_macro_libs,$(level))))

# Memories that each level holds itself. The top holds none and reaches all 36 through its partitions.
COLLAR_MEMORIES_wrw_lane := 5
COLLAR_MEMORIES_wrw_reorder := 16
COLLAR_MEMORIES_wrw_top := 0
COLLAR_TOTAL := 36

# $(call check_collars,LEVEL:NETLIST:MEMORIES ...)
check_collars = $(PYTHON) scripts/check_collars.py --liberty $(LIBS_slow) --memory-liberty $(COLLAR_MEMORY_LIBS) \
  $(foreach triple,$(1),--level $(subst :, ,$(triple)))

CI_CHECKS += check-collars check-collars-fault

.PHONY: check-collars check-collars-fault
check-collars: $(foreach level,$(COLLAR_LEVELS),$(BUILD)/$(level)/final.v) scripts/check_collars.py
	@mkdir -p $(COLLAR_DIR)
	@$(call check_collars,$(foreach level,$(COLLAR_LEVELS),$(level):$(BUILD)/$(level)/final.v:$(COLLAR_MEMORIES_$(level)))) \
	  --total $(COLLAR_TOTAL) > $(COLLAR_DIR)/check_collars.log 2>&1; status=$$?; cat $(COLLAR_DIR)/check_collars.log; exit $$status

# A buffer on one read-data net and a second multiplexer on one address pin of the lane. The check must fail on
# each and name that pin.
COLLAR_FAULT_LEVEL := wrw_lane
COLLAR_FAULT_READ := u_qtab.u_bank0_ptr.u_macro/rd_out[0]
COLLAR_FAULT_ADDRESS := u_qtab.u_bank1_state.u_macro/addr_in[3]

# $(call collar_fault,KIND,INSTANCE/PIN,MESSAGE)
define collar_fault
	@$(PYTHON) tests/faults/collar_fault.py $(1) $(BUILD)/$(COLLAR_FAULT_LEVEL)/final.v '$(2)' $(COLLAR_DIR)/faults/$(1).v
	@if $(call check_collars,$(COLLAR_FAULT_LEVEL):$(COLLAR_DIR)/faults/$(1).v:$(COLLAR_MEMORIES_$(COLLAR_FAULT_LEVEL))) \
	    > $(COLLAR_DIR)/faults/$(1).log 2>&1; then \
	  echo "check-collars-fault: the check passed the $(1) fault"; exit 1; \
	elif grep -qF 'FAIL $(COLLAR_FAULT_LEVEL) $(2): $(3)' $(COLLAR_DIR)/faults/$(1).log; then \
	  echo "check-collars-fault: failed as it must: $$(grep -m1 '^FAIL' $(COLLAR_DIR)/faults/$(1).log)"; \
	else \
	  cat $(COLLAR_DIR)/faults/$(1).log; echo "check-collars-fault: the $(1) fault failed for another reason"; exit 1; \
	fi
endef

check-collars-fault: $(BUILD)/$(COLLAR_FAULT_LEVEL)/final.v scripts/check_collars.py tests/faults/collar_fault.py
	@mkdir -p $(COLLAR_DIR)/faults
	$(call collar_fault,buffer,$(COLLAR_FAULT_READ),drives BUFx2_ASAP7_75t_R fault_buffer/A)
	$(call collar_fault,mux,$(COLLAR_FAULT_ADDRESS),more than one 2:1 multiplexer)

# MEASURED SLACK BESIDE THE PARTITION BUDGETS
# Every session of flat timing is repeated with the boundary report, which gives the times at every partition port's
# own cell. The generator holds the budgets, and writes the budget table and the measured tables of the budgets note
# from both sets of reports.
BUDGET_DIR ?= $(BUILD)/budgets
BUDGET_NOTE := doc/budgets.rst
BOUNDARY_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUDGET_DIR)/$(mode)_$(corner).rpt))

# $(call boundary_run,MODE,CORNER,REPORT): one session of the boundary report, on the inputs of flat timing
boundary_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2)) $(FLAT_MEMORY_LIBS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_SDCS="constraints/mode_$(1).sdc $(TOP_SDC)" BOUNDARY_REPORT=$(3) \
  BOUNDARY_COMMIT=$$(git describe --always --dirty --abbrev=12) THREADS=$(THREADS) $(call lay_out,scripts/boundary_slack.tcl)

$(BOUNDARY_REPORTS): $(BUDGET_DIR)/%.rpt: $(FLAT_INPUTS) scripts/boundary_slack.tcl
	@mkdir -p $(@D)
	@echo "boundary slack: $*"
	@$(call boundary_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@) > $(BUDGET_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/$*.log; rm -f $@; exit 1; }

.PHONY: boundary-slack budget-table
boundary-slack: $(BOUNDARY_REPORTS)

# The generator refuses flat timing reports older than their inputs, so flat-timing must have run on them.
budget-table: $(BOUNDARY_REPORTS) scripts/budget_table.py
	$(PYTHON) scripts/budget_table.py --flat $(FLAT_DIR) --boundary $(BUDGET_DIR) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --update $(BUDGET_NOTE)
