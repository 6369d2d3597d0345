# CLOCK GATES ON THE ROUTED NETLISTS
PYTHON ?= python3
CLOCK_GATE_DIR ?= $(BUILD)/clock_gates
CLOCK_GATE_LEVELS := wrw_lane wrw_reorder wrw_top
CLOCK_GATE_MEMORY_LIBS := $(sort $(foreach level,$(PARTITIONS),$(call partition_macro_libs,$(level))))

# $(call check_clock_gates,LEVEL:NETLIST ...)
check_clock_gates = $(PYTHON) scripts/check_clock_gates.py --liberty $(LIBS_slow) \
  --memory-liberty $(CLOCK_GATE_MEMORY_LIBS) $(foreach pair,$(1),--level $(subst :, ,$(pair)))

CI_CHECKS += check-clock-gates check-clock-gates-fault

.PHONY: check-clock-gates check-clock-gates-fault
check-clock-gates: $(foreach level,$(CLOCK_GATE_LEVELS),$(BUILD)/$(level)/final.v) scripts/check_clock_gates.py \
    scripts/check_collars.py
	@mkdir -p $(CLOCK_GATE_DIR)
	@$(call check_clock_gates,$(foreach level,$(CLOCK_GATE_LEVELS),$(level):$(BUILD)/$(level)/final.v)) \
	  > $(CLOCK_GATE_DIR)/check_clock_gates.log 2>&1; status=$$?; cat $(CLOCK_GATE_DIR)/check_clock_gates.log; exit $$status

# The test enable of the lane's bank 0 pointer memory gate is tied to test_mode. The check must fail on that gate
# alone.
CLOCK_GATE_FAULT_LEVEL := wrw_lane
CLOCK_GATE_FAULT_PIN := u_qtab.u_bank0_ptr.u_clk_gate.u_cell/SE
CLOCK_GATE_FAULT_NET := test_mode
CLOCK_GATE_FAULT_LOG := $(CLOCK_GATE_DIR)/fault/test_mode.log

check-clock-gates-fault: $(BUILD)/$(CLOCK_GATE_FAULT_LEVEL)/final.v scripts/check_clock_gates.py scripts/check_collars.py \
    tests/faults/clock_gate_fault.py
	@mkdir -p $(CLOCK_GATE_DIR)/fault
	@$(PYTHON) tests/faults/clock_gate_fault.py $< '$(CLOCK_GATE_FAULT_PIN)' $(CLOCK_GATE_FAULT_NET) \
	  $(CLOCK_GATE_DIR)/fault/test_mode.v
	@if $(call check_clock_gates,$(CLOCK_GATE_FAULT_LEVEL):$(CLOCK_GATE_DIR)/fault/test_mode.v) \
	    > $(CLOCK_GATE_FAULT_LOG) 2>&1; then \
	  echo "check-clock-gates-fault: the check passed a gate on $(CLOCK_GATE_FAULT_NET)"; exit 1; \
	elif grep -qxF 'FAIL $(CLOCK_GATE_FAULT_LEVEL) $(CLOCK_GATE_FAULT_PIN): from port test_mode, not scan_en' \
	    $(CLOCK_GATE_FAULT_LOG) && test "$$(grep -c '^FAIL' $(CLOCK_GATE_FAULT_LOG))" = 1; then \
	  echo "check-clock-gates-fault: failed as it must: $$(grep -m1 '^FAIL' $(CLOCK_GATE_FAULT_LOG))"; \
	else \
	  cat $(CLOCK_GATE_FAULT_LOG); echo "check-clock-gates-fault: failed for another reason"; exit 1; \
	fi
