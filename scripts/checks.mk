# FOUR-STATE RESET AND SCAN SHIFT CHECKS
include tools/sim.mk

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_LEVELS := wrw_lane wrw_reorder wrw_top
CHECKS_PARTITIONS := wrw_lane wrw_reorder
PYTHON ?= python3
OPENROAD ?= openroad

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR ?= $(PLATFORM_DIR)/lef
TECH_LEF ?= $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LIBS_slow ?= $(foreach flavour,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*))
TOP_MACRO_LEFS ?= $(foreach level,$(CHECKS_PARTITIONS),$(BUILD)/$(level)/$(level).lef)

# NETLISTS OF THE FLOW
$(foreach level,$(CHECKS_LEVELS),$(eval CHECKS_SYNTH_$(level) ?= $(BUILD)/$(level)/synth.v))
$(foreach level,$(CHECKS_LEVELS),$(eval CHECKS_DEF_$(level) ?= $(BUILD)/$(level)/placed.def))
$(foreach level,$(CHECKS_LEVELS),$(eval CHECKS_CHAINS_$(level) ?= $(BUILD)/$(level)/scan_chains.txt))

# The top's netlists hold the partitions as instances, so theirs are read with it.
CHECKS_SYNTH_LIST_wrw_lane = $(CHECKS_SYNTH_wrw_lane)
CHECKS_SYNTH_LIST_wrw_reorder = $(CHECKS_SYNTH_wrw_reorder)
CHECKS_SYNTH_LIST_wrw_top = $(CHECKS_SYNTH_wrw_top) $(CHECKS_SYNTH_wrw_lane) $(CHECKS_SYNTH_wrw_reorder)
CHECKS_PLACED_LIST_wrw_lane = $(CHECKS_DIR)/wrw_lane/placed.v
CHECKS_PLACED_LIST_wrw_reorder = $(CHECKS_DIR)/wrw_reorder/placed.v
CHECKS_PLACED_LIST_wrw_top = $(foreach level,wrw_top $(CHECKS_PARTITIONS),$(CHECKS_DIR)/$(level)/placed.v)
CHECKS_REPORTS_wrw_lane = wrw_lane=$(CHECKS_CHAINS_wrw_lane)
CHECKS_REPORTS_wrw_reorder = wrw_reorder=$(CHECKS_CHAINS_wrw_reorder)
CHECKS_REPORTS_wrw_top = $(foreach level,$(CHECKS_LEVELS),$(level)=$(CHECKS_CHAINS_$(level)))

# SOURCES
CHECKS_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_MODELS := tb/wrw_tb_faults.sv $(wildcard models/*.sv) $(CHECKS_DIR)/cells.v

# Only the lines of the checks and the simulator's errors are shown from a log.
checks_show = grep -E 'reset_xcheck|RESET XCHECK|scan_flush|SCAN FLUSH|[Ee]rror' $(1) | head -40

# CELL MODELS
$(CHECKS_DIR)/cells.v: scripts/reset_xcheck_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/reset_xcheck_cells.py --output $@ $(LIBS_slow)

# RESET CHECK ON THE RTL
$(CHECKS_DIR)/rtl/files.f: design.json $(CHECKS_DIR)/cells.v
	mkdir -p $(@D)
	printf '%s\n' $(CHECKS_RTL) $(CHECKS_MODELS) tests/reset_xcheck_tb.sv > $@

.PHONY: reset-xcheck
reset-xcheck: $(CHECKS_DIR)/rtl/files.f $(CHECKS_RTL) tests/reset_xcheck_tb.sv
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(call sim_reset,$<,$$level) > $(CHECKS_DIR)/rtl/$$level.log 2>&1 || status=1; \
	  $(call checks_show,$(CHECKS_DIR)/rtl/$$level.log); \
	done; \
	exit $$status

# RESET CHECK ON THE SYNTHESIZED NETLISTS
define checks_netlist_reset
.PHONY: reset-xcheck-$(1)
reset-xcheck-$(1): $(CHECKS_DIR)/cells.v $(CHECKS_SYNTH_LIST_$(1)) tests/reset_xcheck_tb.sv
	mkdir -p $(CHECKS_DIR)/$(1)
	printf '%s\n' $(CHECKS_MODELS) $(CHECKS_SYNTH_LIST_$(1)) tests/reset_xcheck_tb.sv > $(CHECKS_DIR)/$(1)/reset_files.f
	@status=0; \
	$(call sim_reset,$(CHECKS_DIR)/$(1)/reset_files.f,$(1)) > $(CHECKS_DIR)/$(1)/reset_xcheck.log 2>&1 || status=1; \
	$(call checks_show,$(CHECKS_DIR)/$(1)/reset_xcheck.log); \
	exit $$$$status
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_netlist_reset,$(level))))

# SCAN SHIFT ON THE PLACED NETLISTS
# The placed DEF is written out as Verilog, since the flow keeps its database in
# a form that only its own router reads.
CHECKS_LEFS := $(TECH_LEF) $(CELL_LEFS) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(LEF_DIR)/$(macro).lef)

define checks_placed_netlist
$(CHECKS_DIR)/$(1)/placed.v: $(CHECKS_DEF_$(1)) scripts/scan_flush_netlist.tcl
	mkdir -p $$(@D)
	CHECKS_LEFS="$(CHECKS_LEFS) $(if $(filter wrw_top,$(1)),$(TOP_MACRO_LEFS))" \
	CHECKS_DEF=$(CHECKS_DEF_$(1)) CHECKS_NETLIST=$$@ \
	$(OPENROAD) -exit -no_init scripts/scan_flush_netlist.tcl > $(CHECKS_DIR)/$(1)/placed_netlist.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/$(1)/placed_netlist.log; exit 1)

$(CHECKS_DIR)/$(1)/expected.f: $(CHECKS_PLACED_LIST_$(1)) scripts/scan_flush.py
	$(PYTHON) scripts/scan_flush.py --level $(1) $(addprefix --netlist ,$(CHECKS_PLACED_LIST_$(1))) \
	  $(addprefix --report ,$(CHECKS_REPORTS_$(1))) --output $$@

.PHONY: scan-flush-$(1)
scan-flush-$(1): $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/$(1)/expected.f tests/scan_flush_tb.sv
	printf '%s\n' $(CHECKS_MODELS) $(CHECKS_PLACED_LIST_$(1)) tests/scan_flush_tb.sv > $(CHECKS_DIR)/$(1)/scan_files.f
	@status=0; \
	$(call sim_scan,$(CHECKS_DIR)/$(1)/scan_files.f,$(1),$(CHECKS_DIR)/$(1)/expected.f) \
	  > $(CHECKS_DIR)/$(1)/scan_flush.log 2>&1 || status=1; \
	$(call checks_show,$(CHECKS_DIR)/$(1)/scan_flush.log); \
	exit $$$$status
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_placed_netlist,$(level))))

# BROKEN INPUTS
# Each check must fail on its broken input and name the fault, so a check that
# fails for another reason does not count.
CHECKS_FAULTS := $(CHECKS_DIR)/faults
CHECKS_SCAN_FAULT_LEVEL := wrw_lane

# $(call checks_expect_failure,NAME,COMMAND,LOG,MESSAGE)
define checks_expect_failure
	@if $(2) > $(3) 2>&1; then \
	  echo "checks-faults: $(1) passed on its broken input"; exit 1; \
	elif ! grep -q '$(4)' $(3); then \
	  $(call checks_show,$(3)); echo "checks-faults: $(1) failed without '$(4)'"; exit 1; \
	else \
	  echo "checks-faults: $(1) failed as it must: $$(grep -m1 '$(4)' $(3))"; \
	fi
endef

.PHONY: checks-faults
checks-faults: $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/$(CHECKS_SCAN_FAULT_LEVEL)/expected.f
	rm -rf $(CHECKS_FAULTS)
	mkdir -p $(CHECKS_FAULTS)/reset_xcheck_wqe_valid $(CHECKS_FAULTS)/scan_flush_swap
	cp -r rtl $(CHECKS_FAULTS)/reset_xcheck_wqe_valid/
	patch -s -p1 -d $(CHECKS_FAULTS)/reset_xcheck_wqe_valid < tests/faults/reset_xcheck_wqe_valid.patch
	printf '%s\n' $(patsubst rtl/%,$(CHECKS_FAULTS)/reset_xcheck_wqe_valid/rtl/%,$(CHECKS_RTL)) \
	  $(CHECKS_MODELS) tests/reset_xcheck_tb.sv > $(CHECKS_FAULTS)/reset_xcheck_wqe_valid/files.f
	$(call checks_expect_failure,reset-xcheck,$(call sim_reset,$(CHECKS_FAULTS)/reset_xcheck_wqe_valid/files.f,wrw_top),$(CHECKS_FAULTS)/reset_xcheck_wqe_valid/run.log,wqe_valid unknown)
	$(PYTHON) tests/faults/scan_flush_swap.py $(CHECKS_DIR)/$(CHECKS_SCAN_FAULT_LEVEL)/placed.v \
	  $(CHECKS_FAULTS)/scan_flush_swap/placed.v
	printf '%s\n' $(CHECKS_MODELS) $(CHECKS_FAULTS)/scan_flush_swap/placed.v tests/scan_flush_tb.sv \
	  > $(CHECKS_FAULTS)/scan_flush_swap/files.f
	$(call checks_expect_failure,scan-flush,$(call sim_scan,$(CHECKS_FAULTS)/scan_flush_swap/files.f,$(CHECKS_SCAN_FAULT_LEVEL),$(CHECKS_DIR)/$(CHECKS_SCAN_FAULT_LEVEL)/expected.f),$(CHECKS_FAULTS)/scan_flush_swap/run.log,SCAN FLUSH FAIL)
