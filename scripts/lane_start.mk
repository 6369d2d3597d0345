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

# THE WAITING MAP'S RECODING
# Release 1.4 decodes each queue index into a one-hot word where release 1.3 shifted a strobe by it. The proof
# shows the scheduler equal to release 1.3's (tests/equiv/wrw_lane_sched_1_3.sv) by induction over its whole
# state; the rest of the lane is unchanged. It takes a few seconds.
SCHED_PROOF_DIR ?= $(abspath $(BUILD))/sched_recode
SCHED_PROOF_SOURCES := tests/equiv/sched_recode.tcl tests/equiv/wrw_lane_sched_1_3.sv rtl/common/wrw_pkg.sv \
  rtl/lane/wrw_lane_pick_first.sv

.PHONY: sched-recode-proof sched-recode-proof-fault
sched-recode-proof: rtl/lane/wrw_lane_sched.sv $(SCHED_PROOF_SOURCES)
	@mkdir -p $(SCHED_PROOF_DIR)
	@SCHED_FILE=$< yosys -q -l $(SCHED_PROOF_DIR)/proof.log -c tests/equiv/sched_recode.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(SCHED_PROOF_DIR)/proof.log; echo "sched-recode-proof: FAIL"; exit 1; }
	@grep -q 'Equivalence successfully proven' $(SCHED_PROOF_DIR)/proof.log \
	  || { tail -n 5 $(SCHED_PROOF_DIR)/proof.log; echo "sched-recode-proof: no proof in the log"; exit 1; }
	@echo "sched-recode-proof: PASS, $$(grep -m1 -o '[0-9]* are proven and 0 are unproven' $(SCHED_PROOF_DIR)/proof.log) equivalence points ($(SCHED_PROOF_DIR)/proof.log)"

# A copy whose pick clears the bit of the pipeline's queue instead of the picked one. The proof must fail.
sched-recode-proof-fault: rtl/lane/wrw_lane_sched.sv $(SCHED_PROOF_SOURCES)
	@mkdir -p $(SCHED_PROOF_DIR)/fault
	@sed 's/({LANE_QUEUES{picked}} & bind_word)/({LANE_QUEUES{picked}} \& wait_word)/' $< > $(SCHED_PROOF_DIR)/fault/wrw_lane_sched.sv
	@! cmp -s $< $(SCHED_PROOF_DIR)/fault/wrw_lane_sched.sv || { echo "sched-recode-proof-fault: the fault was not planted"; exit 1; }
	@if SCHED_FILE=$(SCHED_PROOF_DIR)/fault/wrw_lane_sched.sv yosys -q -l $(SCHED_PROOF_DIR)/fault/proof.log \
	    -c tests/equiv/sched_recode.tcl > /dev/null 2>&1; then \
	  echo "sched-recode-proof-fault: the proof passed a pick that clears the wrong queue"; exit 1; \
	elif grep -q 'unproven \$$equiv cells in' $(SCHED_PROOF_DIR)/fault/proof.log; then \
	  echo "sched-recode-proof-fault: failed as it must: $$(grep -m1 'unproven \$$equiv cells in' $(SCHED_PROOF_DIR)/fault/proof.log)"; \
	else \
	  tail -n 5 $(SCHED_PROOF_DIR)/fault/proof.log; echo "sched-recode-proof-fault: failed for another reason"; exit 1; \
	fi
