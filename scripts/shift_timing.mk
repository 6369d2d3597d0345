# SHIFT TIMING OF THE LAYOUTS
# Each level's routed database timed in shift mode at both corners, with scan_en free, as sign-off times it.
# The run fails on negative slack and prints the settle and hold times of scan_en against the clk pin.
# Include after flow/top.mk, whose library lists it uses.
SHIFT_LEVELS := $(PARTITIONS) $(TOP)
shift_libs = $(if $(filter $(TOP),$(1)),$(LIBS_$(2)) $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_$(2).lib),\
  $(LIBS_$(2)) $(call partition_macro_libs,$(1)))

# $(call shift_run,LEVEL,REPORT[,EXTRA_SDC]): one session on the level's final database
shift_run = SHIFT_LEVEL=$(1) SHIFT_REPORT=$(2) SHIFT_ODB=$(BUILD)/$(1)/final.odb \
  SHIFT_SDCS="constraints/mode_shift.sdc constraints/$(1).sdc $(3)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(call shift_libs,$(1),slow)" HOLD_LIB_FILES="$(call shift_libs,$(1),fast)" \
  $(call lay_out,scripts/shift_timing.tcl)

$(foreach level,$(SHIFT_LEVELS),$(BUILD)/$(level)/shift_timing.txt): $(BUILD)/%/shift_timing.txt: $(BUILD)/%/final.odb \
    scripts/shift_timing.tcl constraints/mode_shift.sdc constraints/%.sdc
	@echo "shift timing: $*"
	@$(call shift_run,$*,$@.new) > $(BUILD)/$*/logs/shift_timing.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/shift_timing.log; exit 1; }
	@mv $@.new $@

.PHONY: $(addprefix shift-timing-,$(SHIFT_LEVELS)) shift-timing-fault
$(addprefix shift-timing-,$(SHIFT_LEVELS)): shift-timing-%: $(BUILD)/%/shift_timing.txt
	@grep -E '^(shift_|scan_en_|SHIFT)' $<

# scan_en given all but 50 ps of the shift period outside the lane: the run must fail on its setup.
SHIFT_FAULT_SDC := $(BUILD)/faults/shift_late_scan_en.sdc
shift-timing-fault: $(BUILD)/wrw_lane/final.odb scripts/shift_timing.tcl
	@mkdir -p $(BUILD)/faults
	@echo 'set_input_delay -clock clk -max 4950 [get_ports scan_en]' > $(SHIFT_FAULT_SDC)
	@if $(call shift_run,wrw_lane,$(BUILD)/faults/shift_timing.txt,$(SHIFT_FAULT_SDC)) \
	    > $(BUILD)/faults/shift_timing.log 2>&1; then \
	  echo "shift-timing-fault: the run passed with scan_en arriving 4,950 ps after the clock"; exit 1; \
	elif grep -q '^SHIFT TIMING FAIL wrw_lane: .*scan_en setup' $(BUILD)/faults/shift_timing.txt; then \
	  echo "shift-timing-fault: failed as it must: $$(grep -m1 '^SHIFT TIMING FAIL' $(BUILD)/faults/shift_timing.txt)"; \
	else \
	  tail -n 5 $(BUILD)/faults/shift_timing.log; echo "shift-timing-fault: failed for another reason"; exit 1; \
	fi
