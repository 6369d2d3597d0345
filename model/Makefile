BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc

# Never -march=native: the host compiler miscompiles under it on some machines.
CFLAGS = -std=c11 -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off

# Constants to override, for example SET="QUANTUM=2"
SET ?=

# The check runs the models' own size, where queues contend for contexts, and
# then once more with longer lists.
LONG_LISTS = QUEUES=2 WQES=3

MODELS = messages lane_pipeline
messages_FAULTS = 1 2 3 4 5 6 7 10
lane_pipeline_FAULTS = 1 2 3 4 5 6 7 8 9 10 11

.PHONY: all check faults fault clean FORCE $(addprefix run-,$(MODELS))
.SECONDARY:

all: check

check: $(addprefix run-,$(MODELS))
	@$(MAKE) --no-print-directory BUILD=$(BUILD)/long_lists SET="$(LONG_LISTS)" $(addprefix run-,$(MODELS))

# CHECKS

$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@echo "checking $* $(SET)"
	@$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "cover .* hit|states,|No error found|error\(s\) found" $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi

# The copy keeps its time stamp while SET gives the same text.
$(BUILD)/%.m: %.m FORCE | $(BUILD)
	@cp $< $@.new; \
	for setting in $(SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [0-9]*;" $@.new || { echo "$<: no constant $$name"; rm -f $@.new; exit 1; }; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $@.new; \
	done; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# PLANTED FAULTS

# Each fault number is written over FAULT in a copy of the model. The copy
# must fail with an error trace or a liveness violation. An unhit cover alone
# does not count.
faults: | $(BUILD)/faults
	@found=0; total=0; \
	for model in $(MODELS); do \
	  case $$model in \
	    messages) list="$(messages_FAULTS)" ;; \
	    lane_pipeline) list="$(lane_pipeline_FAULTS)" ;; \
	  esac; \
	  for fault in $$list; do \
	    total=$$((total + 1)); \
	    $(MAKE) --no-print-directory -s fault MODEL=$$model NUMBER=$$fault && found=$$((found + 1)); \
	  done; \
	done; \
	echo "$$found of $$total planted faults found"; \
	test $$found -eq $$total

fault: $(BUILD)/$(MODEL).m | $(BUILD)/faults
	@stem=$(BUILD)/faults/$(MODEL)_$(NUMBER); \
	name=$$(sed -n '/^  FAULT : 0;/,/^$$/s/^  \([A-Z0-9_]*\) : $(NUMBER);.*/\1/p' $(MODEL).m); \
	sed 's/^  FAULT : 0;/  FAULT : $(NUMBER);/' $(BUILD)/$(MODEL).m > $$stem.m; \
	if [ -z "$$name" ] || ! grep -q "^  FAULT : $(NUMBER);" $$stem.m; then \
	  echo "$(MODEL) fault $(NUMBER): cannot be planted"; exit 1; \
	fi; \
	$(RUMUR) $(RUMURFLAGS) --quiet --output $$stem.c $$stem.m || exit 1; \
	$(CC) $(CFLAGS) -o $$stem $$stem.c -lpthread || exit 1; \
	$$stem > $$stem.log 2>&1; status=$$?; \
	message=$$(sed -n '/error trace for the error/{n;n;p;q}' $$stem.log | sed 's/^[[:space:]]*//'); \
	[ -n "$$message" ] || message=$$(grep -m 1 -o 'liveness property ".*" violated' $$stem.log); \
	if [ $$status -ne 0 ] && [ -n "$$message" ]; then \
	  echo "$(MODEL) fault $(NUMBER) ($$name): found, $$message"; \
	else \
	  echo "$(MODEL) fault $(NUMBER) ($$name): NOT FOUND, see $$stem.log"; exit 1; \
	fi

$(BUILD)/faults:
	mkdir -p $@

clean:
	rm -rf $(BUILD)
