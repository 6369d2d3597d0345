# HAND-OFF VIEWS
# make handoff collects every level's views into HANDOFF with a manifest beside them. They are built from the
# committed sources, never committed themselves.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_logs
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS := wrw_lane wrw_reorder wrw_top
HANDOFF_PARTITIONS := wrw_lane wrw_reorder
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := slow typical fast
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

# Memories of each level, which have typical views only. The top holds none of its own, but its constraints
# derate all three, so they are loaded for it as in sign-off.
HANDOFF_MEMORIES_wrw_lane := $(MACROS_wrw_lane)
HANDOFF_MEMORIES_wrw_reorder := $(MACROS_wrw_reorder)
HANDOFF_MEMORIES_wrw_top :=
HANDOFF_DERATED_wrw_top := $(MACROS_wrw_lane) $(MACROS_wrw_reorder)

# $(call handoff_blocks,LEVEL): the abstracts of the blocks that LEVEL places
handoff_blocks = $(if $(filter wrw_top,$(1)),$(foreach level,$(HANDOFF_PARTITIONS),$(BUILD)/$(level)/$(level).lef), \
  $(foreach macro,$(HANDOFF_MEMORIES_$(1)),$(LEF_DIR)/$(macro).lef))
handoff_lefs = $(TECH_LEF) $(CELL_LEFS) $(call handoff_blocks,$(1))

# $(call handoff_partition_libs,LEVEL,CORNER,FOLDER): the partitions' timing views that the top reads
handoff_partition_libs = $(if $(filter wrw_top,$(1)),$(foreach level,$(HANDOFF_PARTITIONS),$(3)/$(level)_$(2).lib))
handoff_memory_libs = $(foreach macro,$(HANDOFF_MEMORIES_$(1)) $(HANDOFF_DERATED_$(1)),$(LIB_DIR)/$(macro).lib)

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))))
HANDOFF_MANIFEST := $(HANDOFF)/manifest.rst

.PHONY: handoff handoff-sdc check-handoff-sdc handoff-sdc-fault check-handoff-views
handoff: $(HANDOFF_MANIFEST)
	@for file in $$(find $(HANDOFF) -type f); do \
	  case " $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST) " in *" $$file "*) ;; *) rm -f $$file;; esac; \
	done
	@find $(HANDOFF) -mindepth 1 -type d -empty -delete
	ls -l $(HANDOFF)

# COPIED VIEWS
# The top's GDS holds its partitions already, since its flow merges them in.
define handoff_copies
$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib): $(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# PARASITICS
# Extracted from the routed DEF with the kit's rules and the platform's via resistances, as sign-off extracts.
# The flow's own extraction gives 6 to 8% more capacitance, which lowered the reorder's worst setup slack by 4 ps.
define handoff_parasitics
$(HANDOFF)/$(1).spef: $(BUILD)/$(1)/final.def $(call handoff_blocks,$(1)) scripts/extract_handoff_spef.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off parasitics: $(1)"
	@EXTRACT_LEFS="$(call handoff_lefs,$(1))" EXTRACT_DEF=$(BUILD)/$(1)/final.def \
	  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_VIAS=$(PLATFORM_DIR)/setRC.tcl EXTRACT_SPEF=$$@ \
	  THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit scripts/extract_handoff_spef.tcl \
	  > $(HANDOFF_LOGS)/$(1)_spef.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1)_spef.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(level))))

# CONSTRAINTS THAT STAND ALONE
# One session a level, mode and corner, with that corner alone loaded, reads the constraint files as sign-off does
# and writes what they set with every port budget resolved. The port budgets count from the register nearest the
# mean clock arrival, which is not the same register at every corner, so each corner has a file of its own.
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: constraints/mode_$(2).sdc constraints/$(1).sdc scripts/write_handoff_sdc.tcl \
    $(BUILD)/$(1)/final.v $(HANDOFF)/$(1).spef $(call handoff_blocks,$(1)) $(call handoff_partition_libs,$(1),$(3),$(HANDOFF))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off constraints: $(1) $(2) $(3)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDCS="constraints/mode_$(2).sdc constraints/$(1).sdc" \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	  HANDOFF_LIBS="$(LIBS_$(3)) $(call handoff_memory_libs,$(1)) $(call handoff_partition_libs,$(1),$(3),$(HANDOFF))" \
	  HANDOFF_NETLIST=$(BUILD)/$(1)/final.v HANDOFF_SPEF=$(HANDOFF)/$(1).spef HANDOFF_SDC=$$@ THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log; exit 1; }
	@grep '^reference pin' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log | sed 's/^/  /'
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))

# CHECK OF THE CONSTRAINTS
# Each file is read at its corner in a session of the timer with the hand-off views alone, and must give the
# worst setup and hold slack that sign-off found for that mode and corner. Sign-off's figures count only for
# the layout that it read, whose digests its report keeps.
handoff_fresh = build/$(1)/final.def=$(BUILD)/$(1)/final.def $(if $(filter wrw_top,$(1)),$(foreach level,$(HANDOFF_PARTITIONS), \
  build/$(level)/$(level)_$(2).lib=$(BUILD)/$(level)/$(level)_$(2).lib))

# $(call handoff_check_env,LEVEL,MODE,CORNER,SDC): the settings of one check
handoff_check_env = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) \
  CHECK_LIBS="$(LIBS_$(3)) $(foreach macro,$(HANDOFF_MEMORIES_$(1)),$(LIB_DIR)/$(macro).lib) \
    $(call handoff_partition_libs,$(1),$(3),$(HANDOFF))" \
  CHECK_NETLIST=$(HANDOFF)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1).spef CHECK_REPORT=$(HANDOFF_SIGNOFF)/$(1)/report.json \
  CHECK_FRESH="$(call handoff_fresh,$(1),$(3))" CHECK_MEMORIES="$(HANDOFF_MEMORIES_$(1))"

# The verdict of each check is kept in its own file, and the target fails at the end if any check did.
define handoff_check
$(HANDOFF_LOGS)/$(1)_$(2)_$(3).verdict: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef \
    $(call handoff_partition_libs,$(1),$(3),$(HANDOFF)) $(BUILD)/$(1)/final.def $(wildcard $(HANDOFF_SIGNOFF)/$(1)/report.json) \
    scripts/check_handoff_sdc.tcl
	@mkdir -p $$(@D)
	@$(call handoff_check_env,$(1),$(2),$(3),$(HANDOFF)/$(1)_$(2)_$(3).sdc) \
	  $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1; \
	  grep -h '^HANDOFF SDC' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log > $$@ \
	  || echo "HANDOFF SDC FAIL $(1) $(2) $(3): no verdict, see $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log" > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

HANDOFF_VERDICTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_LOGS)/$(level)_$(mode)_$(corner).verdict)))

check-handoff-sdc: $(HANDOFF_VERDICTS)
	@cat $(HANDOFF_VERDICTS)
	@failed=$$(grep -L '^HANDOFF SDC PASS' $(HANDOFF_VERDICTS) | wc -l); \
	if [ $$failed -gt 0 ]; then echo "check-handoff-sdc: $$failed of $(words $(HANDOFF_VERDICTS)) checks failed"; exit 1; fi

# FAULT CASES
# The reorder's functional file with the maximum input delay of its completion data raised by 20 ps; the check
# must fail on it and name the slack.
HANDOFF_FAULT_LEVEL := wrw_reorder
HANDOFF_FAULT_SDC := $(HANDOFF_LOGS)/faults/$(HANDOFF_FAULT_LEVEL)_func_slow.sdc

# The lane's shift file with test_mode held at its port, as the constraints once held it. The clock gate's
# test enable is then at 1, and the check must fail on the flops behind the gate, which see no rising edge.
HANDOFF_SHIFT_FAULT_SDC := $(HANDOFF_LOGS)/faults/wrw_lane_shift_slow.sdc

.PHONY: handoff-sdc-shift-fault
handoff-sdc-fault: handoff-sdc-shift-fault $(HANDOFF)/$(HANDOFF_FAULT_LEVEL)_func_slow.sdc $(HANDOFF)/$(HANDOFF_FAULT_LEVEL).v \
    $(HANDOFF)/$(HANDOFF_FAULT_LEVEL).spef
	@mkdir -p $(dir $(HANDOFF_FAULT_SDC))
	@$(PYTHON) tests/faults/raise_port_delay.py $(HANDOFF)/$(HANDOFF_FAULT_LEVEL)_func_slow.sdc $(HANDOFF_FAULT_SDC) \
	  --command set_input_delay --port 'cpl_data[*]' --by 20
	@if $(call handoff_check_env,$(HANDOFF_FAULT_LEVEL),func,slow,$(HANDOFF_FAULT_SDC)) \
	    $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_LOGS)/faults/check.log 2>&1; then \
	  echo "handoff-sdc-fault: the check passed a file with a raised port delay"; exit 1; \
	elif grep -q "worst setup slack .* from the sign-off's" $(HANDOFF_LOGS)/faults/check.log; then \
	  echo "handoff-sdc-fault: failed as it must: $$(grep -m1 '^FAIL worst setup' $(HANDOFF_LOGS)/faults/check.log)"; \
	else \
	  tail -n 5 $(HANDOFF_LOGS)/faults/check.log; echo "handoff-sdc-fault: failed for another reason"; exit 1; \
	fi

handoff-sdc-shift-fault: $(HANDOFF)/wrw_lane_shift_slow.sdc $(HANDOFF)/wrw_lane.v $(HANDOFF)/wrw_lane.spef
	@mkdir -p $(dir $(HANDOFF_SHIFT_FAULT_SDC))
	@if grep -q 'get_ports test_mode\]$$' $<; then \
	  echo "handoff-sdc-shift-fault: $< holds test_mode at its port already"; exit 1; \
	fi
	@{ cat $<; echo 'set_case_analysis 1 [get_ports test_mode]'; } > $(HANDOFF_SHIFT_FAULT_SDC)
	@if $(call handoff_check_env,wrw_lane,shift,slow,$(HANDOFF_SHIFT_FAULT_SDC)) \
	    $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_LOGS)/faults/shift_check.log 2>&1; then \
	  echo "handoff-sdc-shift-fault: the check passed a file that leaves flops without a rising clock edge"; exit 1; \
	elif grep -q "registers see no rising edge of their clock" $(HANDOFF_LOGS)/faults/shift_check.log; then \
	  echo "handoff-sdc-shift-fault: failed as it must: $$(grep -m1 '^FAIL .*no rising edge' $(HANDOFF_LOGS)/faults/shift_check.log)"; \
	else \
	  tail -n 5 $(HANDOFF_LOGS)/faults/shift_check.log; echo "handoff-sdc-shift-fault: failed for another reason"; exit 1; \
	fi

# MANIFEST
# Each view with its purpose, the commit whose sources its build stamps record, and the figures that rest on
# the memories' typical views.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_VERDICTS) scripts/write_handoff_manifest.py FORCE
	$(PYTHON) scripts/write_handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --verdicts $(HANDOFF_LOGS) \
	  --output $@

# CHECK OF THE VIEWS
# The constraints are held to the slack of the whole sign-off runs, so the hand-off views are checked after
# those runs by make signoff, not in CI.
# Every level is checked, and the target fails at the end if any level did.
check-handoff-views: handoff
	@failed=""; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/check_views.py $$level --handoff $(HANDOFF) --verdicts $(HANDOFF_LOGS) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff-views: failed at$$failed"; exit 1; fi
