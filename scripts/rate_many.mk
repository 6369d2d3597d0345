# RATE WITH MORE THAN 64 ACTIVE QUEUES A LANE
# The bench run rate_many, among the RTL runs of the seeds' check, gives the rate, which is judged here against
# the requirement's, since sign-off's goals hold only the rate with 64 queues a lane. Include after
# scripts/bench_seeds.mk.
RATE_MANY_RUNS := $(BENCH_SEEDS_DIR)/rtl/runs
RATE_MANY_FAULT_DIR := $(BUILD)/faults/rate_many

.PHONY: rate-many-queues rate-many-queues-fault
rate-many-queues: bench-seeds-rtl
	@python3 scripts/rate_many.py $(RATE_MANY_RUNS)

# A copy of the run's rows with 400 WQEs per 1,000 cycles, judged without the open items: the check must fail.
rate-many-queues-fault: bench-seeds-rtl
	@rm -rf $(RATE_MANY_FAULT_DIR)
	@mkdir -p $(RATE_MANY_FAULT_DIR)
	@cp -r $(RATE_MANY_RUNS) $(RATE_MANY_FAULT_DIR)/runs
	@sed -i -E 's/^FIGURE wqe_per_kcycle_many_queues [0-9]+$$/FIGURE wqe_per_kcycle_many_queues 400/' \
	  $(RATE_MANY_FAULT_DIR)/runs/rows/*/stdout
	@: > $(RATE_MANY_FAULT_DIR)/pending_none
	@if python3 scripts/rate_many.py $(RATE_MANY_FAULT_DIR)/runs --pending $(RATE_MANY_FAULT_DIR)/pending_none \
	    > $(RATE_MANY_FAULT_DIR)/check.log 2>&1; then \
	  echo "rate-many-queues-fault: the check passed 400 WQEs per 1,000 cycles"; exit 1; \
	elif grep -q 'FAIL, 400 WQEs' $(RATE_MANY_FAULT_DIR)/check.log; then \
	  echo "rate-many-queues-fault: failed as it must: $$(cat $(RATE_MANY_FAULT_DIR)/check.log)"; \
	else \
	  cat $(RATE_MANY_FAULT_DIR)/check.log; echo "rate-many-queues-fault: failed for another reason"; exit 1; \
	fi
