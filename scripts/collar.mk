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

# A buffer on one read-data net, a second multiplexer on one address pin and a hold multiplexer in front of one
# capture flop of the lane. The check must fail on each and name that pin.
COLLAR_FAULT_LEVEL := wrw_lane
COLLAR_FAULT_READ := u_qtab.u_bank0_ptr.u_macro/rd_out[0]
COLLAR_FAULT_ADDRESS := u_qtab.u_bank1_state.u_macro/addr_in[3]
COLLAR_FAULT_HOLD := u_ort.u_table.u_macro/rdata_out[7]
comma := ,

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
	$(call collar_fault,hold,$(COLLAR_FAULT_HOLD),drives AO22x1_ASAP7_75t_R fault_hold/A2$(comma) a hold multiplexer in front of)

# MEASURED SLACK BESIDE THE PARTITION BUDGETS
# Every session of flat timing is repeated with the boundary report, which gives the times at every partition port's
# own cell. The generator holds the budgets. It writes the budget table into the budgets note and the measured tables
# into a file of their own, which the note includes, and fails without writing them unless flat timing passed and
# every side of every row meets its budget.
BUDGET_DIR ?= $(BUILD)/budgets
BUDGET_NOTE := doc/budgets.rst
BUDGET_MEASURED := doc/budgets_measured.rst
BOUNDARY_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUDGET_DIR)/$(mode)_$(corner).rpt))

# $(call boundary_run,MODE,CORNER,REPORT): one session of the boundary report, on the inputs of flat timing
boundary_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2)) $(FLAT_MEMORY_LIBS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_SDCS="constraints/mode_$(1).sdc $(TOP_SDC)" BOUNDARY_REPORT=$(3) \
  BOUNDARY_COMMIT=$$(sed -n 1p $(BUDGET_COMMIT)) BOUNDARY_TREE=$$(sed -n 2p $(BUDGET_COMMIT)) \
  THREADS=$(THREADS) $(call lay_out,scripts/boundary_slack.tcl)

# The reports name the commit and whether the tree held changes, so they are made again when either differs. Every
# session takes both from this stamp, which is written once a make, so that a commit made meanwhile does not split them.
BUDGET_COMMIT := $(BUDGET_DIR)/commit.stamp
$(BUDGET_COMMIT): FORCE
	@mkdir -p $(@D)
	@git rev-parse HEAD > $@.new
	@status=$$(git status --porcelain) && { test -z "$$status" && echo clean || echo changed; \
	  echo "$$status" | md5sum; } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BOUNDARY_REPORTS): $(BUDGET_DIR)/%.rpt: $(FLAT_INPUTS) scripts/boundary_slack.tcl $(BUDGET_COMMIT)
	@mkdir -p $(@D)
	@echo "boundary slack: $*"
	@$(call boundary_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@) > $(BUDGET_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/$*.log; rm -f $@; exit 1; }

# $(call budget_table,FLAT_DIR,BOUNDARY_DIR,MODES,CORNERS)
budget_table = $(PYTHON) scripts/budget_table.py --flat $(1) --boundary $(2) --modes $(3) --corners $(4)

.PHONY: boundary-slack budget-table budget-table-fault
boundary-slack: $(BOUNDARY_REPORTS)

# Flat timing runs first, since the generator refuses its reports when they are older than their inputs.
budget-table: flat-timing $(BOUNDARY_REPORTS) scripts/budget_table.py
	@$(call budget_table,$(FLAT_DIR),$(BUDGET_DIR),$(FLAT_MODES),$(FLAT_CORNERS)) --update $(BUDGET_NOTE) \
	  --measured $(BUDGET_MEASURED) > $(BUDGET_DIR)/budget_table.log 2>&1; status=$$?; \
	  grep '^budget_table: ' $(BUDGET_DIR)/budget_table.log; exit $$status

# The reorder's wqe_valid launched 300 ps later in a copy of the functional report at the slow corner, more than
# any inside slack of that port can hold. The generator must fail on that port's inside setup and write no tables.
CI_CHECKS += budget-table-fault
BUDGET_FAULT_DIR := $(BUDGET_DIR)/fault
BUDGET_FAULT_PORT := wqe_valid

budget-table-fault: flat-timing $(BUDGET_DIR)/func_slow.rpt scripts/budget_table.py
	@rm -rf $(BUDGET_FAULT_DIR)
	@mkdir -p $(BUDGET_FAULT_DIR)/flat $(BUDGET_FAULT_DIR)/boundary
	@cp $(FLAT_DIR)/func_slow.rpt $(BUDGET_FAULT_DIR)/flat/
	@awk '$$1 == "pin" && $$2 == "u_reorder" && $$3 == "$(BUDGET_FAULT_PORT)" && $$6 != "-" { $$6 = sprintf("%.1f", $$6 + 300) } \
	  { print }' $(BUDGET_DIR)/func_slow.rpt > $(BUDGET_FAULT_DIR)/boundary/func_slow.rpt
	@if cmp -s $(BUDGET_DIR)/func_slow.rpt $(BUDGET_FAULT_DIR)/boundary/func_slow.rpt; then \
	  echo "budget-table-fault: the copy holds no later launch"; exit 1; fi
	@if $(call budget_table,$(BUDGET_FAULT_DIR)/flat,$(BUDGET_FAULT_DIR)/boundary,func,slow) \
	    --measured $(BUDGET_FAULT_DIR)/measured.rst > $(BUDGET_FAULT_DIR)/budget_table.log 2>&1; then \
	  echo "budget-table-fault: the generator passed a late launch at u_reorder/$(BUDGET_FAULT_PORT)"; exit 1; \
	elif test -e $(BUDGET_FAULT_DIR)/measured.rst; then \
	  echo "budget-table-fault: the generator failed but wrote the tables"; exit 1; \
	elif grep -qF 'the worst at u_reorder/$(BUDGET_FAULT_PORT) (inside setup, func slow,' $(BUDGET_FAULT_DIR)/budget_table.log; then \
	  echo "budget-table-fault: failed as it must: $$(grep -m1 'figures below 0' $(BUDGET_FAULT_DIR)/budget_table.log)"; \
	else \
	  tail -5 $(BUDGET_FAULT_DIR)/budget_table.log; echo "budget-table-fault: failed for another reason"; exit 1; \
	fi
