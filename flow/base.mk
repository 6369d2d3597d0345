# BASE RELEASE
# This release changes the layouts of release 1.0 and lays out no level anew. Make builds release 1.0 from
# its own commit's sources, in a folder of its own, and every level starts from there: the lane through
# the ECO stage, the reorder and the top as they are, the top with the lane's new views.
BASE_RELEASE := 1.0
BASE_COMMIT := c239633513447bf1d9dbaa6656ce6c806595c88f
BASE_DIR := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/release-$(BASE_RELEASE)
BASE_SOURCES := $(BASE_DIR)/src
BASE_BUILD := $(BASE_DIR)/build
base_make = $(MAKE) --no-print-directory -C $(BASE_SOURCES) BUILD=$(BASE_BUILD)

# Two makes may ask for the sources at once, so each unpacks beside them and only the first moves in.
$(BASE_SOURCES)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "base release $(BASE_RELEASE): commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@unpacked=$$(mktemp -d $(BASE_DIR)/src.XXXXXX) && git archive $(BASE_COMMIT) | tar -x -C $$unpacked \
	  && { mv -T $$unpacked $(BASE_SOURCES) 2>/dev/null || rm -rf $$unpacked; }
	@test -f $@

# LEVELS OF THE BASE
# One make of the base's own tree a level, as its flow runs them. Its stamps decide what it redoes.
.PHONY: $(addprefix base-,$(PARTITIONS) $(TOP))
$(addprefix base-,$(PARTITIONS)): base-%: $(BASE_SOURCES)/Makefile
	@echo "base release $(BASE_RELEASE): $*"
	@$(base_make) gds-$* abstract-$* > $(BASE_DIR)/$*.log 2>&1 || { tail -n 30 $(BASE_DIR)/$*.log; exit 1; }

base-$(TOP): $(addprefix base-,$(PARTITIONS))
	@echo "base release $(BASE_RELEASE): $(TOP)"
	@$(base_make) gds-$(TOP) > $(BASE_DIR)/$(TOP).log 2>&1 || { tail -n 30 $(BASE_DIR)/$(TOP).log; exit 1; }

$(foreach level,$(PARTITIONS) $(TOP),$(BASE_BUILD)/$(level)/final.odb): $(BASE_BUILD)/%/final.odb: base-%
	@test -f $@

# The top's ECO starts from the routed database, before fill.
$(BASE_BUILD)/$(TOP)/8_route.odb: base-$(TOP)
	@test -f $@

# TAKEN FILES
# Copied only when their content differs, so that a level's own rules see no change otherwise.
BASE_TAKEN_wrw_lane := placed.def place_report.txt
BASE_TAKEN_wrw_reorder := final.odb final.def final.v placed.def scan_chains.txt place_report.txt
BASE_TAKEN_wrw_top := placed.def scan_chains.txt place_summary.txt

define base_take
$(BUILD)/$(1)/$(2): base-$(1)
	@mkdir -p $$(@D)
	@cmp -s $(BASE_BUILD)/$(1)/$(2) $$@ || cp $(BASE_BUILD)/$(1)/$(2) $$@
endef
$(foreach level,$(ECO_LEVELS) $(TAKEN_LEVELS),$(foreach file,$(BASE_TAKEN_$(level)), \
  $(eval $(call base_take,$(level),$(file)))))
