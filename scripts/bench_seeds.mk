# BENCH ON MORE SEEDS
# Every test of design.json's bench runs on its listed seeds and on BENCH_SEEDS_NEW, on the RTL and on the
# synthesized and routed netlists, under the project's simulator. Each configuration passes only if every run
# passes and no two seeds of a test draw the same random stream. Include after scripts/checks.mk, whose
# cell models and simulator commands it uses.
BENCH_SEEDS_DIR ?= $(BUILD)/bench_seeds
BENCH_SEEDS_NEW ?= 11 12 13
BENCH_SEEDS_STAGES := synth final
BENCH_SEEDS_LEVELS := wrw_top wrw_lane wrw_reorder
# Sign-off's bench takes twelve runs at most, which design.json's list fills. The runs of the early completion
# beats, the counters' reads and the rate with more than 64 active queues a lane run here beside them.
BENCH_OWN_TESTS := early_beat counter_order rate_many
BENCH_SEEDS_RUNS := $(shell $(PYTHON) scripts/bench_seeds.py runs --design design.json --seeds $(BENCH_SEEDS_NEW) \
  --extra $(BENCH_OWN_TESTS))

# On the RTL every run starts each flop and memory word of the design from values drawn from its own seed, at
# the cost of a build for each run. A netlist takes a minute to build, so all its runs share one random start.
# A four-state start (x) is not used, since it leaves the RTL's chase run without a single read.
BENCH_SEEDS_NETLIST_START ?= random:1

BENCH_SEEDS_TB := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SEEDS_MEMORIES := models/fakeram_256x64.sv models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv

.PHONY: FORCE
FORCE:

# FILE LISTS
$(BENCH_SEEDS_DIR)/rtl/files.f: design.json $(CHECKS_DIR)/cells.v FORCE
	mkdir -p $(@D)
	printf '%s\n' $(CHECKS_RTL) $(BENCH_SEEDS_MEMORIES) $(CHECKS_DIR)/cells.v $(BENCH_SEEDS_TB) > $@

# The netlists are read where the flow leaves them and never rebuilt here. Fill and tap cells have no model.
define bench_seeds_netlist
$(BENCH_SEEDS_DIR)/$(1)/$(2).v: FORCE
	@test -s $(BUILD)/$(2)/$(1).v || { echo "bench-seeds: $(BUILD)/$(2)/$(1).v is missing"; exit 1; }
	mkdir -p $$(@D)
	grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$$$' $(BUILD)/$(2)/$(1).v > $$@
	@grep -q -E '^module $(2)[ (]' $$@ || { echo "bench-seeds: $(BUILD)/$(2)/$(1).v holds no module $(2)"; exit 1; }
endef
$(foreach stage,$(BENCH_SEEDS_STAGES),$(foreach level,$(BENCH_SEEDS_LEVELS),\
  $(eval $(call bench_seeds_netlist,$(stage),$(level)))))

# The top's netlist holds the partitions as instances, so theirs are read with it.
define bench_seeds_files
$(BENCH_SEEDS_DIR)/$(1)/files.f: $(CHECKS_DIR)/cells.v $(foreach level,$(BENCH_SEEDS_LEVELS),$(BENCH_SEEDS_DIR)/$(1)/$(level).v)
	printf '%s\n' $(BENCH_SEEDS_MEMORIES) $(CHECKS_DIR)/cells.v \
	  $(foreach level,$(BENCH_SEEDS_LEVELS),$(BENCH_SEEDS_DIR)/$(1)/$(level).v) $(BENCH_SEEDS_TB) > $$@
endef
$(foreach stage,$(BENCH_SEEDS_STAGES),$(eval $(call bench_seeds_files,$(stage))))

# RUNS
define bench_seeds_runs
.PHONY: bench-seeds-$(1)
bench-seeds-$(1): $(BENCH_SEEDS_DIR)/$(1)/files.f
	$(PYTHON) scripts/bench_seeds.py plusargs --runs $(BENCH_SEEDS_RUNS) > $(BENCH_SEEDS_DIR)/$(1)/rows.txt
	$(if $(filter rtl,$(1)),$(call sim_bench_seeded_rows,$(BENCH_SEEDS_DIR)/$(1)/rows.txt,$(BENCH_SEEDS_DIR)/$(1)/rows_started.txt))
	$(call sim_bench,$$<,$(if $(filter rtl,$(1)),x,$(BENCH_SEEDS_NETLIST_START)),$(BENCH_SEEDS_DIR)/$(1)/$(if $(filter rtl,$(1)),rows_started,rows).txt,$(BENCH_SEEDS_DIR)/$(1)/runs) \
	  > $(BENCH_SEEDS_DIR)/$(1)/batch.log 2>&1 || tail -n 5 $(BENCH_SEEDS_DIR)/$(1)/batch.log
	$(PYTHON) scripts/bench_seeds.py check $(BENCH_SEEDS_DIR)/$(1)/runs --runs $(BENCH_SEEDS_RUNS) \
	  $(if $(filter-out rtl,$(1)),--reference $(BENCH_SEEDS_DIR)/rtl/runs) > $(BENCH_SEEDS_DIR)/$(1)/check.txt; \
	  status=$$$$?; cat $(BENCH_SEEDS_DIR)/$(1)/check.txt; exit $$$$status
endef
$(foreach configuration,rtl $(BENCH_SEEDS_STAGES),$(eval $(call bench_seeds_runs,$(configuration))))

# THE SAME RUNS IN VERILATOR
# The sign-off's simulator, with each run's start and the bench's seed drawn from its +seed. The runs are laid
# out as the batch runs are, and their streams are compared with the RTL's above.
BENCH_SEEDS_VERILATOR := $(BENCH_SEEDS_DIR)/verilator

$(BENCH_SEEDS_VERILATOR)/bench: $(BENCH_SEEDS_DIR)/rtl/files.f
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_SIM_JOBS) \
	  --top-module wrw_tb --Mdir $(@D)/obj -o $(abspath $@) -f $< > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

.PHONY: bench-seeds-verilator
bench-seeds-verilator: $(BENCH_SEEDS_VERILATOR)/bench
	rm -rf $(BENCH_SEEDS_VERILATOR)/runs
	mkdir -p $(BENCH_SEEDS_VERILATOR)/runs
	$(PYTHON) scripts/bench_seeds.py plusargs --runs $(BENCH_SEEDS_RUNS) | nl -v 0 -w 1 -s ' ' \
	  > $(BENCH_SEEDS_VERILATOR)/runs/rows.txt
	@while read -r index plusargs; do \
	  seed=$${plusargs##*+seed=}; \
	  mkdir -p $(BENCH_SEEDS_VERILATOR)/runs/rows/$$index; \
	  $< +verilator+seed+$$seed +verilator+rand+reset+2 $$plusargs > $(BENCH_SEEDS_VERILATOR)/runs/rows/$$index/stdout 2>&1; \
	  echo "$$index V EXIT status=$$?" >> $(BENCH_SEEDS_VERILATOR)/runs/records.txt; \
	done < $(BENCH_SEEDS_VERILATOR)/runs/rows.txt
	$(PYTHON) scripts/bench_seeds.py check $(BENCH_SEEDS_VERILATOR)/runs --runs $(BENCH_SEEDS_RUNS) \
	  --reference $(BENCH_SEEDS_DIR)/rtl/runs > $(BENCH_SEEDS_VERILATOR)/check.txt; \
	  status=$$?; cat $(BENCH_SEEDS_VERILATOR)/check.txt; exit $$status

.PHONY: bench-seeds bench-seeds-fault
bench-seeds: bench-seeds-rtl bench-seeds-verilator $(addprefix bench-seeds-,$(BENCH_SEEDS_STAGES))

# A copy of the bench that seeds its generator with 1 whatever +seed says. The check must fail on two seeds
# of the chase run and name the shared stream.
BENCH_SEEDS_FAULT := $(BENCH_SEEDS_DIR)/faults/seed_ignored

bench-seeds-fault: $(BENCH_SEEDS_DIR)/rtl/files.f
	rm -rf $(BENCH_SEEDS_FAULT)
	mkdir -p $(BENCH_SEEDS_FAULT)
	cp -r tb $(BENCH_SEEDS_FAULT)/
	patch -s -p1 -d $(BENCH_SEEDS_FAULT) < tests/faults/bench_seed_ignored.patch
	sed 's|^tb/|$(BENCH_SEEDS_FAULT)/tb/|' $< > $(BENCH_SEEDS_FAULT)/files.f
	$(PYTHON) scripts/bench_seeds.py plusargs --runs chase.seed1 chase.seed2 > $(BENCH_SEEDS_FAULT)/rows.txt
	$(call sim_bench_seeded_rows,$(BENCH_SEEDS_FAULT)/rows.txt,$(BENCH_SEEDS_FAULT)/rows_started.txt)
	$(call sim_bench,$(BENCH_SEEDS_FAULT)/files.f,x,$(BENCH_SEEDS_FAULT)/rows_started.txt,$(BENCH_SEEDS_FAULT)/runs) \
	  > $(BENCH_SEEDS_FAULT)/batch.log 2>&1 || tail -n 5 $(BENCH_SEEDS_FAULT)/batch.log
	@if $(PYTHON) scripts/bench_seeds.py check $(BENCH_SEEDS_FAULT)/runs --runs chase.seed1 chase.seed2 \
	    > $(BENCH_SEEDS_FAULT)/check.txt 2>&1; then \
	  echo "bench-seeds-fault: the check passed a bench that ignores its seed"; exit 1; \
	elif grep -q 'seeds 1 and 2 drew the same random stream' $(BENCH_SEEDS_FAULT)/check.txt; then \
	  echo "bench-seeds-fault: failed as it must: $$(grep -m1 'same random stream' $(BENCH_SEEDS_FAULT)/check.txt)"; \
	else \
	  cat $(BENCH_SEEDS_FAULT)/check.txt; echo "bench-seeds-fault: failed for another reason"; exit 1; \
	fi

# THE BENCH FROM A FOUR-STATE START
# The runs of design.json and the own runs from unknown flops and memory words, on the RTL and on the routed netlists,
# each judged as the seeded runs are and, on the netlists, compared with the RTL's streams. The waiting map's
# recoding lets the chase run drain from such a start.
BENCH_FOUR_STATE_DIR := $(BENCH_SEEDS_DIR)/four_state
BENCH_FOUR_STATE_RUNS := $(shell $(PYTHON) scripts/bench_seeds.py runs --design design.json --extra $(BENCH_OWN_TESTS))

define bench_four_state_runs
.PHONY: bench-four-state-$(1)
bench-four-state-$(1): $(BENCH_SEEDS_DIR)/$(1)/files.f
	mkdir -p $(BENCH_FOUR_STATE_DIR)/$(1)
	$(PYTHON) scripts/bench_seeds.py plusargs --runs $(BENCH_FOUR_STATE_RUNS) > $(BENCH_FOUR_STATE_DIR)/$(1)/rows.txt
	$(call sim_bench,$$<,x,$(BENCH_FOUR_STATE_DIR)/$(1)/rows.txt,$(BENCH_FOUR_STATE_DIR)/$(1)/runs) \
	  > $(BENCH_FOUR_STATE_DIR)/$(1)/batch.log 2>&1 || tail -n 5 $(BENCH_FOUR_STATE_DIR)/$(1)/batch.log
	$(PYTHON) scripts/bench_seeds.py check $(BENCH_FOUR_STATE_DIR)/$(1)/runs --runs $(BENCH_FOUR_STATE_RUNS) \
	  $(if $(filter-out rtl,$(1)),--reference $(BENCH_FOUR_STATE_DIR)/rtl/runs) > $(BENCH_FOUR_STATE_DIR)/$(1)/check.txt; \
	  status=$$$$?; sed 's/^/four-state $(1): /' $(BENCH_FOUR_STATE_DIR)/$(1)/check.txt; exit $$$$status
endef
$(foreach configuration,rtl final,$(eval $(call bench_four_state_runs,$(configuration))))

.PHONY: bench-four-state
bench-four-state: bench-four-state-rtl bench-four-state-final
bench-four-state-final: bench-four-state-rtl
