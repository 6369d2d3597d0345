# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
EQCHECK_DIR := $(BUILD)/eq
EQCHECK_LEVELS := wrw_lane wrw_reorder wrw_top
EQCHECK_THREADS := 4
EQCHECK_SCAN_OUTPUTS := scan_out

# A budget of 1,200 s or less made the lane's proof take 100 s in place of 15.
EQCHECK_WALL_S := 1800

EQCHECK_DESIGN_wrw_lane := designs/wrw_lane.json
EQCHECK_DESIGN_wrw_reorder := designs/wrw_reorder.json
EQCHECK_DESIGN_wrw_top := design.json

# $(call eqcheck_design,LEVEL,KEY): a list of the level's design file, clocks by their port
eqcheck_design = $(shell python3 -c 'import json, sys; \
  print(" ".join(item["port"] if isinstance(item, dict) else item for item in json.load(open(sys.argv[1]))[sys.argv[2]]))' \
  $(EQCHECK_DESIGN_$(1)) $(2))

# $(call eqcheck_yaml_list,WORDS): words as the items of a job file's list
eqcheck_empty :=
eqcheck_comma := ,
eqcheck_yaml_list = $(subst $(eqcheck_empty) $(eqcheck_empty),$(eqcheck_comma) ,$(strip $(1)))

# LAST DATABASE
# The routed database once it exists, else the stage with the highest number.
# A level that make has not built yet falls back to its final database, which make builds from the base
# release.
EQCHECK_FIRST_DB_wrw_lane := $(BUILD)/wrw_lane/final.odb
EQCHECK_FIRST_DB_wrw_reorder := $(BUILD)/wrw_reorder/final.odb
EQCHECK_FIRST_DB_wrw_top := $(BUILD)/wrw_top/final.odb
eqcheck_last_db = $(lastword $(foreach stage,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19, \
  $(wildcard $(BUILD)/$(1)/$(stage)_*.odb)) $(wildcard $(BUILD)/$(1)/final.odb))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_DB_$(level) ?= $(or $(call eqcheck_last_db,$(level)),$(EQCHECK_FIRST_DB_$(level)))))

# LEVELS
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_RTL_$(level) := $(call eqcheck_design,$(level),files)))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_MACROS_$(level) := $(call eqcheck_design,$(level),macros)))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_CLOCKS_$(level) := $(call eqcheck_design,$(level),clocks)))
eqcheck_boxes = $(filter $(PARTITIONS),$(EQCHECK_MACROS_$(1)))
eqcheck_liberty = $(LIBS_slow) $(foreach macro,$(filter-out $(PARTITIONS),$(EQCHECK_MACROS_$(1))),$(LIB_DIR)/$(macro).lib)

# Glitches and crossings between clocks are left unchecked where a level has several.
eqcheck_control_rule = $(if $(word 2,$(EQCHECK_CLOCKS_$(1))),off,on)

# $(call eqcheck_inputs,LEVEL,FOLDER): the reference, netlist and job of a level, written
# anew on every run so that none is left from another database or setting
define eqcheck_inputs
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "eqcheck: $(1) from $(EQCHECK_DB_$(1))"
	@gatesyn ref --top $(1) --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(call eqcheck_liberty,$(1))) \
	  $(addprefix --blackbox ,$(call eqcheck_boxes,$(1))) $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) \
	  --findings $(2)/in/ref.v.findings -o $(2)/in/ref.v $(EQCHECK_RTL_$(1)) > $(2)/ref.log 2>&1 \
	  || { tail -n 20 $(2)/ref.log; exit 1; }
	@EQCHECK_DB=$(EQCHECK_DB_$(1)) EQCHECK_NETLIST=$(2)/in/net.v EQCHECK_REMOVE_PORTS="$(EQCHECK_SCAN_OUTPUTS)" \
	  $(call lay_out,tools/eqcheck_netlist.tcl) > $(2)/netlist.log 2>&1 \
	  || { tail -n 20 $(2)/netlist.log; exit 1; }
	@sed -e 's|@TOP@|$(1)|' -e 's|@LIBERTY@|$(call eqcheck_yaml_list,$(call eqcheck_liberty,$(1)))|' \
	  -e 's|@CLOCKS@|$(call eqcheck_yaml_list,$(EQCHECK_CLOCKS_$(1)))|' -e 's|@CONTROL_RULE@|$(call eqcheck_control_rule,$(1))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck_job.yaml > $(2)/job.yaml
endef

# $(call eqcheck_run,FOLDER): the checker refuses paths through links and inputs in
# its working folder, so it runs in the real folder with its inputs in in/. Its exit
# code is left in FOLDER/status.
define eqcheck_run
	@cd "$$(readlink -f $(1))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
endef

EQCHECK_TOOL_FILES := tools/equivalence.mk tools/eqcheck_job.yaml tools/eqcheck_netlist.tcl

# Only exit 0 passes: 2 is no answer, for example at the time limit.
define eqcheck_level
.PHONY: eqcheck-$(1)
eqcheck-$(1): $$(EQCHECK_DB_$(1)) $$(EQCHECK_DESIGN_$(1)) $$(EQCHECK_RTL_$(1)) $(EQCHECK_TOOL_FILES)
	$$(call eqcheck_inputs,$(1),$$(EQCHECK_DIR)/$(1))
	$$(call eqcheck_run,$$(EQCHECK_DIR)/$(1))
	@if [ "$$$$(cat $$(EQCHECK_DIR)/$(1)/status)" != 0 ]; then \
	  grep -E 'Found difference|Verdict' $$(EQCHECK_DIR)/$(1)/eqcheck.out | head -n 20; \
	  echo "eqcheck-$(1): failed, exit $$$$(cat $$(EQCHECK_DIR)/$(1)/status)"; exit 1; \
	fi
	@echo "eqcheck-$(1): $$$$(grep -m1 -o 'Verdict: .*' $$(EQCHECK_DIR)/$(1)/eqcheck.out)"
endef
$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: eqcheck-all
eqcheck-all: $(addprefix eqcheck-,$(EQCHECK_LEVELS))

# BROKEN NETLIST
# The lane's netlist with the buffer on req_valid turned into an inverter. The
# target passes only if the check fails and names that output.
EQCHECK_FAULT_LEVEL := wrw_lane
EQCHECK_FAULT_PORT := req_valid
EQCHECK_FAULT_DIR := $(EQCHECK_DIR)/fault

.PHONY: eqcheck-fault
eqcheck-fault: $(EQCHECK_DB_$(EQCHECK_FAULT_LEVEL)) $(EQCHECK_DESIGN_$(EQCHECK_FAULT_LEVEL)) \
    $(EQCHECK_RTL_$(EQCHECK_FAULT_LEVEL)) $(EQCHECK_TOOL_FILES) tests/faults/invert_output.py
	$(call eqcheck_inputs,$(EQCHECK_FAULT_LEVEL),$(EQCHECK_FAULT_DIR))
	@python3 tests/faults/invert_output.py $(EQCHECK_FAULT_DIR)/in/net.v $(EQCHECK_FAULT_PORT) \
	  $(EQCHECK_FAULT_DIR)/in/broken.v
	@mv $(EQCHECK_FAULT_DIR)/in/broken.v $(EQCHECK_FAULT_DIR)/in/net.v
	$(call eqcheck_run,$(EQCHECK_FAULT_DIR))
	@status=$$(cat $(EQCHECK_FAULT_DIR)/status); \
	difference=$$(grep -m1 -o 'Found difference for PO: $(EQCHECK_FAULT_PORT) (index [0-9]*)' $(EQCHECK_FAULT_DIR)/eqcheck.out); \
	if [ "$$status" = 0 ]; then \
	  echo "eqcheck-fault: the broken netlist passed"; exit 1; \
	elif [ "$$status" != 1 ] || [ -z "$$difference" ]; then \
	  grep -E 'Found difference|Verdict' $(EQCHECK_FAULT_DIR)/eqcheck.out | head -n 20; \
	  echo "eqcheck-fault: failed, exit $$status, without a difference on $(EQCHECK_FAULT_PORT)"; exit 1; \
	else \
	  echo "eqcheck-fault: failed as it must: $$difference"; \
	fi

# Names of the step for the rest of the flow.
.PHONY: equivalence-all equivalence-fault
equivalence-all: eqcheck-all
equivalence-fault: eqcheck-fault
