# LANE START FROM ANY STATE
# Two copies of the lane RTL at 8 contexts, with every flop and memory word free at time 0 and each copy's own, take
# the same inputs after the specified reset. The proof shows that their outputs and live state agree for ever, so
# the unknown values of a four-state start never matter. It runs outside CI, in about five minutes.
LANE_START_DIR ?= $(abspath $(BUILD))/lane_start
SBY ?= sby

.PHONY: lane-start-proof lane-start-proof-fault
lane-start-proof:
	@mkdir -p $(LANE_START_DIR)
	@cd tests/cases && $(SBY) -f lane_start.sby -d $(LANE_START_DIR)/lane8 lane8 > $(LANE_START_DIR)/lane8.log 2>&1 \
	  || { tail -n 20 $(LANE_START_DIR)/lane8.log; exit 1; }
	@grep -q 'DONE (PASS' $(LANE_START_DIR)/lane8.log || { tail -n 20 $(LANE_START_DIR)/lane8.log; exit 1; }
	@echo "lane-start-proof: PASS, two lanes from any start agree after reset ($(LANE_START_DIR)/lane8.log)"

# The same two lanes with no reset at all. The copies must part.
lane-start-proof-fault:
	@mkdir -p $(LANE_START_DIR)
	@cd tests/cases && $(SBY) -f lane_start.sby -d $(LANE_START_DIR)/noreset noreset > $(LANE_START_DIR)/noreset.log 2>&1; true
	@if grep -q 'DONE (FAIL' $(LANE_START_DIR)/noreset.log; then \
	  echo "lane-start-proof-fault: failed as it must: $$(grep -m1 -i 'assert.*failed\|failed assertion' $(LANE_START_DIR)/noreset.log)"; \
	else \
	  tail -n 20 $(LANE_START_DIR)/noreset.log; echo "lane-start-proof-fault: the proof did not fail without a reset"; exit 1; \
	fi
