# TOP LEVEL
# The partitions enter as hardened blocks, through the abstracts of their placed layouts.
TOP := wrw_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP).sdc
TOP_CONSTRAINTS := $(sort $(wildcard constraints/*))
PARTITION_VIEWS ?= $(BUILD)
TOP_MACRO_LEFS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level).lef)
TOP_MACRO_LIBS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_slow.lib)

# The TAP and the reset synchronizer need the flops with asynchronous set and reset.
TOP_SYNTH_DONT_USE := $(filter-out DFFASR*,$(SYNTH_DONT_USE))
TOP_LAYOUT_DONT_USE := $(filter-out DFFASR*,$(LAYOUT_DONT_USE))

# The top routes signals on M1 to M7, and keeps M8 and M9 for its grid.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

top_env = RESULTS=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(LIBS_slow) $(TOP_MACRO_LIBS)" DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)"
TOP_COMMON := flow/top.mk flow/top/settings.tcl flow/top/libraries.tcl flow/top/scan_ports.tcl tools/tools.mk

# $(call run_top,STAGE): one layout run of the top. A stage that fails loses its database, so that the
# next make runs it again, but keeps its reports.
define run_top
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: $(1) for $(TOP)"
	@$(top_env) $(call lay_out,flow/top/$(1).tcl) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

# SYNTHESIS
$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/1_synth.stamp: $(TOP_DIR)/rtl.f $(TOP_RTL) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_MACRO_LIBS) \
    tools/synth.tcl tools/tools.mk scripts/cell_summary.py FORCE
	$(call content_stamp,$(LIBS_slow) $(TOP_SYNTH_DONT_USE) $(THREADS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/1_synth.stamp
	@echo "synthesis: $(TOP)"
	@mkdir -p $(TOP_DIR)/logs
	@$(call synthesize,$(TOP),$(TOP_DIR)/rtl.f,$(TOP_SDC),$@,$(TOP_DIR),$(LIBS_slow),$(TOP_MACRO_LIBS),$(TOP_SYNTH_DONT_USE)) \
	  > $(TOP_DIR)/logs/1_synth.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@python3 scripts/cell_summary.py $@ --output $(TOP_DIR)/synth_summary.txt --liberty $(LIBS_slow) $(TOP_MACRO_LIBS)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) flow/top/floorplan.tcl scripts/scan_swap.tcl \
    $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_env))

$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl flow/top/bump_array.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_env))

$(TOP_DIR)/4_stitch.stamp: $(TOP_DIR)/3_pdn.odb flow/top/stitch.tcl scripts/scan_stitch.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_env))

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_stitch.odb flow/top/place.tcl scripts/scan_check.tcl \
    $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_env))

TOP_STAGE_2_floorplan := floorplan
TOP_STAGE_3_pdn := pdn
TOP_STAGE_4_stitch := stitch
TOP_STAGE_5_place := place

$(addprefix $(TOP_DIR)/,2_floorplan.odb 3_pdn.odb 4_stitch.odb 5_place.odb): %.odb: %.stamp
	$(call run_top,$(TOP_STAGE_$(notdir $*)))

$(TOP_DIR)/placed.def: $(TOP_DIR)/5_place.odb
	@test -f $@ && touch $@

# BUMP MAP
# The map is committed beside the scripts, since sign-off reads it as the grid's sources.
flow/top/bump_map.toml: $(TOP_DIR)/3_pdn.odb flow/top/bumps.tcl
	@mkdir -p $(TOP_DIR)/logs
	@echo "bump map: $(TOP)"
	@$(top_env) BUMP_MAP=$@ $(call lay_out,flow/top/bumps.tcl) > $(TOP_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/bumps.log; exit 1; }

# PICTURE
# At 0.2 um a pixel the top's cells still show between the partitions.
TOP_PICTURE_RESOLUTION := 0.2
$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	@echo "picture: $(TOP)"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/picture.log; exit 1; }

# TARGETS
.PHONY: synth-$(TOP) place-$(TOP) picture-$(TOP) bumps-$(TOP)
synth-$(TOP): $(TOP_DIR)/synth.v
	@cat $(TOP_DIR)/synth_summary.txt

place-$(TOP): $(TOP_DIR)/placed.def
	@cat $(TOP_DIR)/place_summary.txt

picture-$(TOP): $(TOP_DIR)/placed.png

bumps-$(TOP): flow/top/bump_map.toml
