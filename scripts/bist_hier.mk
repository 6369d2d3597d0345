# BIST THROUGH THE TAP ON THE WHOLE HIERARCHY
# The top's routed netlist runs with the lanes' and the reorder's routed netlists inside it, the memory
# models and the cell models of the kit's Liberty.
BIST_HIER_DIR ?= $(BUILD)/bist_hier
BIST_HIER_LEVELS := wrw_top wrw_lane wrw_reorder
$(foreach level,$(BIST_HIER_LEVELS),$(eval BIST_HIER_NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))
BIST_HIER_MODELS := tb/wrw_tb_faults.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
  models/fakeregfile_128x64.sv $(CHECKS_DIR)/cells.v

# CASES
# Start state and plusargs of each run. The fault case plants a stuck read bit in lane 3's bank 0 state
# table and in the reorder's column 2, row group 1. The runs with +wait stay in Run-Test/Idle for the
# whole run before one read, the others poll from the request on.
BIST_HIER_CASES := unknown random ones fault
BIST_HIER_START_unknown := x
BIST_HIER_START_random := random:1
BIST_HIER_START_ones := 1
BIST_HIER_START_fault := random:2
BIST_HIER_ARGS_ones := +wait
BIST_HIER_ARGS_fault := +plant +wait

# NETLISTS
# Fill and tap cells have no function and no model, so they are left out.
define bist_hier_netlist
$(BIST_HIER_DIR)/$(1).v: $(BIST_HIER_NETLIST_$(1))
	mkdir -p $$(@D)
	grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$$$' $$< > $$@
	@grep -q '^module $(1) ' $$@ || { echo "bist-hierarchy: $$< holds no module $(1)"; exit 1; }
endef
$(foreach level,$(BIST_HIER_LEVELS),$(eval $(call bist_hier_netlist,$(level))))

$(BIST_HIER_DIR)/files.f: $(BIST_HIER_MODELS) $(foreach level,$(BIST_HIER_LEVELS),$(BIST_HIER_DIR)/$(level).v) \
    tests/bist_hier_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

# RUNS
# A run passes only with its own pass line, so one that stops early fails.
bist_hier_show = grep -E 'bist_hier|BIST HIER|[Ee]rror' $(1) | head -20

define bist_hier_case
	@start=$$(date +%s); \
	if $(call sim_bist,$(BIST_HIER_DIR)/files.f,$(BIST_HIER_START_$(1)),+case=$(1) $(BIST_HIER_ARGS_$(1))) \
	    > $(BIST_HIER_DIR)/$(1).log 2>&1 && grep -q '^BIST HIER PASS: $(1):' $(BIST_HIER_DIR)/$(1).log; then \
	  $(call bist_hier_show,$(BIST_HIER_DIR)/$(1).log); \
	  echo "bist-hierarchy: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  $(call bist_hier_show,$(BIST_HIER_DIR)/$(1).log); \
	  echo "bist-hierarchy: $(1) failed, see $(BIST_HIER_DIR)/$(1).log"; \
	  touch $(BIST_HIER_DIR)/failed; \
	fi

endef

CI_CHECKS += bist-hierarchy bist-hierarchy-fault check-bist-map check-bist-map-fault

.PHONY: bist-hierarchy bist-hierarchy-fault
bist-hierarchy: $(BIST_HIER_DIR)/files.f
	@rm -f $(BIST_HIER_DIR)/failed
	$(foreach case,$(BIST_HIER_CASES),$(call bist_hier_case,$(case)))
	@if test -e $(BIST_HIER_DIR)/failed; then echo "bist-hierarchy: failed"; exit 1; fi

# The fault case judged against lane 3's bank 0 pointer table (status bit 19) in place of its state table.
# The run must fail and name the macros that it found and those that it expected.
bist-hierarchy-fault: $(BIST_HIER_DIR)/files.f
	@if $(call sim_bist,$<,x,+case=misnamed +plant +wait +expect_lane_flag=19) > $(BIST_HIER_DIR)/misnamed.log 2>&1; then \
	  echo "bist-hierarchy-fault: the run passed a status judged against the wrong macro"; exit 1; \
	elif grep -q 'BIST HIER FAIL: misnamed: status flags' $(BIST_HIER_DIR)/misnamed.log; then \
	  echo "bist-hierarchy-fault: failed as it must: $$(grep -m1 'BIST HIER FAIL' $(BIST_HIER_DIR)/misnamed.log)"; \
	else \
	  $(call bist_hier_show,$(BIST_HIER_DIR)/misnamed.log); echo "bist-hierarchy-fault: failed for another reason"; exit 1; \
	fi

# FAIL-FLAG TABLE
# The corners in the interface specification come from the final layouts, which these targets read and
# never rebuild, so the layouts are not prerequisites.
BIST_MAP_DIR ?= $(BUILD)/bistmap
BIST_MAP_DOC ?= doc/interface.rst
BIST_MAP_LAYOUTS = --top $(BUILD)/wrw_top/final.def \
  --partitions $(BUILD)/wrw_lane/final.def $(BUILD)/wrw_reorder/final.def \
  --lefs $(foreach macro,$(sort $(MACROS_wrw_lane) $(MACROS_wrw_reorder)),$(LEF_DIR)/$(macro).lef)

.PHONY: bist-map check-bist-map check-bist-map-fault
bist-map:
	$(PYTHON) scripts/bist_map.py --doc $(BIST_MAP_DOC) $(BIST_MAP_LAYOUTS) --write

check-bist-map:
	$(PYTHON) scripts/bist_map.py --doc $(BIST_MAP_DOC) $(BIST_MAP_LAYOUTS) --check

# A copy of the specification with lane 3's bank 0 state table (bit 20) one site east of its place.
# The check must fail on that row.
BIST_MAP_MOVED := u_lane3.u_qtab.u_bank0_state.u_macro

check-bist-map-fault:
	@mkdir -p $(BIST_MAP_DIR)
	@awk -v name='``$(BIST_MAP_MOVED)``' 'index($$0, name) { row = NR } \
	  row && NR == row + 3 { printf "     - %.3f, %s\n", $$2 + 0.054, $$3; next } { print }' \
	  $(BIST_MAP_DOC) > $(BIST_MAP_DIR)/moved.rst
	@if cmp -s $(BIST_MAP_DOC) $(BIST_MAP_DIR)/moved.rst; then \
	  echo "check-bist-map-fault: the copy holds no moved corner"; exit 1; fi
	@if $(PYTHON) scripts/bist_map.py --doc $(BIST_MAP_DIR)/moved.rst $(BIST_MAP_LAYOUTS) --check \
	    > $(BIST_MAP_DIR)/moved.log 2>&1; then \
	  echo "check-bist-map-fault: the check passed a moved corner"; exit 1; \
	elif grep -q '^bit 20 ($(BIST_MAP_MOVED)): the document gives' $(BIST_MAP_DIR)/moved.log; then \
	  echo "check-bist-map-fault: failed as it must: $$(grep -m1 '^bit 20 ' $(BIST_MAP_DIR)/moved.log)"; \
	else \
	  tail -5 $(BIST_MAP_DIR)/moved.log; echo "check-bist-map-fault: failed for another reason"; exit 1; \
	fi
