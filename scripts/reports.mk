# CLOCK, SUPPLY GRID AND ABSTRACT REPORTS
# The reports read a level's sign-off results under REPORT_SIGNOFF and its views under REPORT_BUILD, and never start
# a sign-off run. Set both, and PARTITION_VIEWS for the top, to report on another release's results.
REPORT_LEVELS := wrw_lane wrw_reorder wrw_top
REPORT_BUILD ?= $(BUILD)
REPORT_SIGNOFF ?= $(BUILD)/signoff
REPORTS_DIR ?= $(BUILD)/reports
REPORT_FAULTS := $(REPORTS_DIR)/faults
OPENROAD ?= openroad
PYTHON ?= python3

# The sign-off extracts its parasitics from its own copy of the layout, whose names they follow, so the reports read
# that copy rather than the flow's DEF.
report_def = $(REPORT_SIGNOFF)/$(1)/layout/final.def
report_macro_lefs = $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef) $(if $(filter $(TOP),$(1)),$(TOP_MACRO_LEFS))

# CLOCK REPORT
# One session a corner, in functional mode, which holds the scan controls low as sign-off does.
CLOCK_CORNERS := slow fast
CLOCK_PARASITICS_slow := SS
CLOCK_PARASITICS_fast := FF
CLOCK_MODE_SDC := constraints/mode_func.sdc

clock_lefs = $(TECH_LEF) $(CELL_LEFS) $(call report_macro_lefs,$(1))
clock_libs = $(LIBS_$(2)) $(if $(filter $(TOP),$(1)),$(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_$(2).lib),\
  $(call partition_macro_libs,$(1)))
clock_spef = $(REPORT_SIGNOFF)/$(1)/parasitics/$(CLOCK_PARASITICS_$(2)).spef
clock_inputs = $(call report_def,$(1)) $(call clock_spef,$(1),$(2)) $(call clock_lefs,$(1)) $(call clock_libs,$(1),$(2)) \
  $(CLOCK_MODE_SDC) constraints/$(1).sdc scripts/clock_report.tcl

# $(call clock_run,LEVEL,CORNER,DEF,REPORT,SINKS): one session, which writes the report and a table of the sinks
clock_run = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LEFS="$(call clock_lefs,$(1))" CLOCK_LIBS="$(call clock_libs,$(1),$(2))" \
  CLOCK_DEF=$(3) CLOCK_SPEF=$(call clock_spef,$(1),$(2)) CLOCK_SDCS="$(CLOCK_MODE_SDC) constraints/$(1).sdc" \
  CLOCK_PARTITIONS="$(if $(filter $(TOP),$(1)),$(PARTITIONS))" \
  CLOCK_REPORT=$(4) CLOCK_SINKS=$(5) $(OPENROAD) -no_init -exit scripts/clock_report.tcl

define clock_report_rule
$(REPORTS_DIR)/$(1)/clock_$(2).rpt: $(call clock_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "clock report: $(1) $(2)"
	@$(call clock_run,$(1),$(2),$(call report_def,$(1)),$$@,$$(@D)/clock_$(2)_sinks.csv) > $$(@D)/clock_$(2).log 2>&1 \
	  || { grep -E '^(CLOCK REPORT FAIL|Error)' $$(@D)/clock_$(2).log || tail -n 20 $$(@D)/clock_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(REPORT_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report_rule,$(level),$(corner)))))

.PHONY: clock-report clock-report-fault $(addprefix clock-report-,$(REPORT_LEVELS))
$(addprefix clock-report-,$(REPORT_LEVELS)): clock-report-%: $$(foreach corner,$(CLOCK_CORNERS),$(REPORTS_DIR)/$$*/clock_$$(corner).rpt)
	@grep -h '^CLOCK REPORT' $^

clock-report: $(addprefix clock-report-,$(REPORT_LEVELS))

# The reorder's layout without its clock net; the report must find no sink.
CLOCK_FAULT_LEVEL := wrw_reorder
CLOCK_FAULT := $(REPORT_FAULTS)/no_clock
clock-report-fault: $(call clock_inputs,$(CLOCK_FAULT_LEVEL),slow) tests/faults/drop_def_net.py
	@mkdir -p $(REPORT_FAULTS)
	@$(PYTHON) tests/faults/drop_def_net.py $(call report_def,$(CLOCK_FAULT_LEVEL)) $(CLOCK_FAULT).def --net clk
	@if $(call clock_run,$(CLOCK_FAULT_LEVEL),slow,$(CLOCK_FAULT).def,$(CLOCK_FAULT).rpt,$(CLOCK_FAULT)_sinks.csv) \
	    > $(CLOCK_FAULT).log 2>&1; then \
	  echo "clock-report-fault: the report passed a layout without its clock net"; exit 1; \
	elif grep -q '^CLOCK REPORT FAIL .*reaches no sink from port clk' $(CLOCK_FAULT).log; then \
	  echo "clock-report-fault: failed as it must: $$(grep -m1 '^CLOCK REPORT FAIL' $(CLOCK_FAULT).log)"; \
	else \
	  tail -n 5 $(CLOCK_FAULT).log; echo "clock-report-fault: failed for another reason"; exit 1; \
	fi

# CURRENT DENSITY
# From the grid analysis of the sign-off run. The kit gives no limit, so the figures are reported and not judged.
DENSITY_NETS := VDD VSS
density_inputs = $(call report_def,$(1)) $(TECH_LEF) $(call report_macro_lefs,$(1)) scripts/current_density.py \
  scripts/compare_lef.py $(foreach net,$(DENSITY_NETS),$(REPORT_SIGNOFF)/$(1)/ir/$(net).current.csv $(REPORT_SIGNOFF)/$(1)/ir/$(net).log)

# $(call density_run,LEVEL,IR_FOLDER,REPORT)
density_run = $(PYTHON) scripts/current_density.py --level $(1) --ir $(2) --def $(call report_def,$(1)) \
  --lef $(TECH_LEF) $(call report_macro_lefs,$(1)) --nets $(DENSITY_NETS) --output $(3)

$(foreach level,$(REPORT_LEVELS),$(REPORTS_DIR)/$(level)/current_density.rpt): $(REPORTS_DIR)/%/current_density.rpt: \
    $$(call density_inputs,$$*)
	@mkdir -p $(@D)
	@$(call density_run,$*,$(REPORT_SIGNOFF)/$*/ir,$@) > $(@D)/current_density.log 2>&1 \
	  || { grep '^CURRENT DENSITY FAIL' $(@D)/current_density.log || tail -n 20 $(@D)/current_density.log; rm -f $@; exit 1; }

.PHONY: current-density current-density-fault $(addprefix current-density-,$(REPORT_LEVELS))
$(addprefix current-density-,$(REPORT_LEVELS)): current-density-%: $(REPORTS_DIR)/%/current_density.rpt
	@grep '^CURRENT DENSITY' $<

current-density: $(addprefix current-density-,$(REPORT_LEVELS))

# The reorder's VDD currents cut off in the middle of the file; the report must stop on it.
DENSITY_FAULT_LEVEL := wrw_reorder
DENSITY_FAULT_IR := $(REPORT_FAULTS)/ir
current-density-fault: $(call density_inputs,$(DENSITY_FAULT_LEVEL))
	@rm -rf $(DENSITY_FAULT_IR)
	@mkdir -p $(DENSITY_FAULT_IR)
	@ln -s $(abspath $(REPORT_SIGNOFF)/$(DENSITY_FAULT_LEVEL)/ir)/* $(DENSITY_FAULT_IR)/
	@rm $(DENSITY_FAULT_IR)/VDD.current.csv
	@csv=$(REPORT_SIGNOFF)/$(DENSITY_FAULT_LEVEL)/ir/VDD.current.csv; head -c $$(($$(stat -c %s $$csv) / 2)) $$csv \
	  > $(DENSITY_FAULT_IR)/VDD.current.csv
	@if $(call density_run,$(DENSITY_FAULT_LEVEL),$(DENSITY_FAULT_IR),$(REPORT_FAULTS)/cut_currents.rpt) \
	    > $(REPORT_FAULTS)/cut_currents.log 2>&1; then \
	  echo "current-density-fault: the report passed a cut file of currents"; exit 1; \
	elif grep -q '^CURRENT DENSITY FAIL .*VDD.current.csv: ends inside line' $(REPORT_FAULTS)/cut_currents.log; then \
	  echo "current-density-fault: failed as it must: $$(grep -m1 '^CURRENT DENSITY FAIL' $(REPORT_FAULTS)/cut_currents.log)"; \
	else \
	  tail -n 5 $(REPORT_FAULTS)/cut_currents.log; echo "current-density-fault: failed for another reason"; exit 1; \
	fi

# ABSTRACT AGAINST A REFERENCE
# LEF_REFERENCE_<level> names the reference view, normally the level's LEF of the release before: release 1.3's
# views are kept under tests/reference. Release 1.4 changed every outline, so the comparison takes
# --outline-moved: names, directions, uses, layers, shapes, edges and the order along each edge must match, and
# the size and each edge's moves are reported. Obstructions are reported and do not fail the comparison.
lef_new = $(REPORT_BUILD)/$(1)/$(1).lef
$(foreach level,$(REPORT_LEVELS),$(eval LEF_REFERENCE_$(level) ?= tests/reference/release_1_3/$(level).lef))
# The top's pins are placed by the pin placer inside a region of each edge, so their slots and layers (M5 or M7,
# M4) are its choice: the comparison counts the pins whose layer or place in the order changed.
LEF_COMPARE_FLAGS ?= --outline-moved
LEF_COMPARE_FLAGS_wrw_top ?= --outline-moved --placer-pins

.PHONY: compare-lef-fault $(addprefix compare-lef-,$(REPORT_LEVELS))
$(addprefix compare-lef-,$(REPORT_LEVELS)): compare-lef-%: $$(call lef_new,$$*) scripts/compare_lef.py
	@test -n "$(LEF_REFERENCE_$*)" || { echo "compare-lef-$*: LEF_REFERENCE_$* names no reference view"; exit 1; }
	@mkdir -p $(REPORTS_DIR)/$*
	@$(PYTHON) scripts/compare_lef.py --level $* --reference $(LEF_REFERENCE_$*) --new $< $(or $(LEF_COMPARE_FLAGS_$*),$(LEF_COMPARE_FLAGS)) \
	  --output $(REPORTS_DIR)/$*/compare_lef.rpt > $(REPORTS_DIR)/$*/compare_lef.log 2>&1; \
	status=$$?; grep -E '^(note|LEF COMPARE)' $(REPORTS_DIR)/$*/compare_lef.log || tail -n 5 $(REPORTS_DIR)/$*/compare_lef.log; \
	exit $$status

# The lane's view against a copy with its clk pin 0.1 um further east; the comparison must fail on that pin.
LEF_FAULT_LEVEL := wrw_lane
LEF_FAULT_PIN := clk
compare-lef-fault: $(call lef_new,$(LEF_FAULT_LEVEL)) scripts/compare_lef.py tests/faults/shift_lef_pin.py
	@mkdir -p $(REPORT_FAULTS)
	@$(PYTHON) tests/faults/shift_lef_pin.py $< $(REPORT_FAULTS)/shifted_pin.lef --pin $(LEF_FAULT_PIN) --dx 0.1
	@if $(PYTHON) scripts/compare_lef.py --level $(LEF_FAULT_LEVEL) --reference $< --new $(REPORT_FAULTS)/shifted_pin.lef \
	    --output $(REPORT_FAULTS)/shifted_pin.rpt > $(REPORT_FAULTS)/shifted_pin.log 2>&1; then \
	  echo "compare-lef-fault: the comparison passed a moved pin"; exit 1; \
	elif grep -q '^LEF COMPARE FAIL $(LEF_FAULT_LEVEL): pin $(LEF_FAULT_PIN) moved by (+0.100, +0.000) um' \
	    $(REPORT_FAULTS)/shifted_pin.log; then \
	  echo "compare-lef-fault: failed as it must: $$(grep -m1 '^LEF COMPARE FAIL' $(REPORT_FAULTS)/shifted_pin.log)"; \
	else \
	  tail -n 5 $(REPORT_FAULTS)/shifted_pin.log; echo "compare-lef-fault: failed for another reason"; exit 1; \
	fi

# The same view with its clk pin 3 um further east, past its neighbours, judged as a moved outline; the comparison
# must fail on the order of the south edge.
.PHONY: compare-lef-moved-fault
compare-lef-moved-fault: $(call lef_new,$(LEF_FAULT_LEVEL)) scripts/compare_lef.py tests/faults/shift_lef_pin.py
	@mkdir -p $(REPORT_FAULTS)
	@$(PYTHON) tests/faults/shift_lef_pin.py $< $(REPORT_FAULTS)/reordered_pin.lef --pin $(LEF_FAULT_PIN) --dx 3
	@if $(PYTHON) scripts/compare_lef.py --level $(LEF_FAULT_LEVEL) --reference $< --new $(REPORT_FAULTS)/reordered_pin.lef \
	    --outline-moved --output $(REPORT_FAULTS)/reordered_pin.rpt > $(REPORT_FAULTS)/reordered_pin.log 2>&1; then \
	  echo "compare-lef-moved-fault: the comparison passed a pin out of its order"; exit 1; \
	elif grep -q '^LEF COMPARE FAIL $(LEF_FAULT_LEVEL): ports on the south edge change order' $(REPORT_FAULTS)/reordered_pin.log; then \
	  echo "compare-lef-moved-fault: failed as it must: $$(grep -m1 '^LEF COMPARE FAIL' $(REPORT_FAULTS)/reordered_pin.log)"; \
	else \
	  tail -n 5 $(REPORT_FAULTS)/reordered_pin.log; echo "compare-lef-moved-fault: failed for another reason"; exit 1; \
	fi
