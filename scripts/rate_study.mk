# CONTEXT OCCUPANCY OF THE RATE RUN
# Include after scripts/bench_seeds.mk, whose bench files and memories it uses.
RATE_STUDY_DIR := $(BUILD)/rate_study
RATE_STUDY_FAULT_DIR := $(BUILD)/faults/rate_study
RATE_STUDY_PROBE := tests/probes/rate_monitor.sv
RATE_STUDY_PLUSARGS := +verilator+seed+1 +verilator+rand+reset+2 +test=rate_many +seed=1
RATE_STUDY_TIMEOUT := 1800

# The list is rewritten only when its content changes, so that the bench is rebuilt only for a changed source.
$(RATE_STUDY_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECKS_RTL) $(BENCH_SEEDS_MEMORIES) $(CHECKS_DIR)/cells.v $(BENCH_SEEDS_TB) $(RATE_STUDY_PROBE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RATE_STUDY_DIR)/bench: $(RATE_STUDY_DIR)/files.f $(CHECKS_RTL) $(BENCH_SEEDS_MEMORIES) $(CHECKS_DIR)/cells.v \
  $(BENCH_SEEDS_TB) $(RATE_STUDY_PROBE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_SIM_JOBS) \
	  --top-module wrw_tb --Mdir $(@D)/obj -o $(abspath $@) -f $< > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# The log is kept only from a passing run.
$(RATE_STUDY_DIR)/run.log: $(RATE_STUDY_DIR)/bench
	@rm -f $@ $(@D)/study.txt
	timeout $(RATE_STUDY_TIMEOUT) $< $(RATE_STUDY_PLUSARGS) > $@.new 2>&1 \
	  || { grep -v '^RATE ' $@.new | tail -n 20; echo "rate-study: the bench run failed"; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { grep -v '^RATE ' $@.new | tail -n 20; echo "rate-study: no BENCH PASS"; exit 1; }
	@grep -q '^RATE END ' $@.new || { echo "rate-study: the run holds no probe output"; exit 1; }
	@mv $@.new $@

.PHONY: rate-study rate-study-fault
rate-study: $(RATE_STUDY_DIR)/run.log
	@$(PYTHON) scripts/rate_study.py $< > $(RATE_STUDY_DIR)/study.txt
	@cat $(RATE_STUDY_DIR)/study.txt

# The run's output without the probe's lines of lane 2; the analysis must fail and name the lane.
rate-study-fault: $(RATE_STUDY_DIR)/run.log
	@rm -rf $(RATE_STUDY_FAULT_DIR)
	@mkdir -p $(RATE_STUDY_FAULT_DIR)
	@grep -v -E '^RATE [A-Z]+ 2 ' $< > $(RATE_STUDY_FAULT_DIR)/run.log
	@if $(PYTHON) scripts/rate_study.py $(RATE_STUDY_FAULT_DIR)/run.log > $(RATE_STUDY_FAULT_DIR)/study.log 2>&1; then \
	  echo "rate-study-fault: the analysis passed a run without lane 2"; exit 1; \
	elif grep -q 'lane 2: no probe lines' $(RATE_STUDY_FAULT_DIR)/study.log; then \
	  echo "rate-study-fault: failed as it must: $$(grep -m1 'lane 2' $(RATE_STUDY_FAULT_DIR)/study.log)"; \
	else \
	  cat $(RATE_STUDY_FAULT_DIR)/study.log; echo "rate-study-fault: failed for another reason"; exit 1; \
	fi
