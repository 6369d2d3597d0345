# PARTITIONS
PARTITIONS := wrw_lane wrw_reorder
PARTITION_DIRS := $(addprefix $(BUILD)/,$(PARTITIONS))
in_partitions = $(addsuffix /$(1),$(PARTITION_DIRS))

# Partitions laid out here from their sources.
LAID_OUT_PARTITIONS := $(filter $(PARTITIONS),$(LAID_OUT_LEVELS))
in_laid_out = $(addsuffix /$(1),$(addprefix $(BUILD)/,$(LAID_OUT_PARTITIONS)))
in_own_final = $(addsuffix /$(1),$(addprefix $(BUILD)/,$(filter $(PARTITIONS),$(LAID_OUT_LEVELS))))
level_of = $(notdir $(1))

COMMON_RTL := rtl/common/wrw_pkg.sv $(filter-out rtl/common/wrw_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_wrw_lane ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_wrw_reorder ?= $(COMMON_RTL) $(sort $(wildcard rtl/reorder/*.sv))
MACROS_wrw_lane := fakeram_256x64 fakeregfile_64x64
MACROS_wrw_reorder := fakeregfile_128x64

partition_sdc = constraints/$(1).sdc

# The stage whose database gives the partitions' views: the routed and filled one.
PARTITION_ABSTRACT_STAGE := final

# Partitions route signals and their grid on M1 to M6.
PARTITION_SIGNAL_LAYERS := M2-M6
PARTITION_CLOCK_LAYERS := M4-M6

# $(call partition_env,LEVEL,CORNER[,HOLD_CORNER]): settings of a layout run;
# stages from the clock tree on also load a corner for hold.
partition_macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
partition_env = LEVEL=$(1) CORNER=$(2) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(LIBS_$(2)) $(call partition_macro_libs,$(1))" \
  $(if $(3),HOLD_LIB_FILES="$(LIBS_$(3)) $(call partition_macro_libs,$(1))") \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SDC_FILE=$(call partition_sdc,$(1)) \
  SIGNAL_LAYERS=$(PARTITION_SIGNAL_LAYERS) CLOCK_LAYERS=$(PARTITION_CLOCK_LAYERS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_CELLS="$(MACROS_$(1))" \
  MACRO_LEFS="$(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)" ABSTRACT_STAGE=$(PARTITION_ABSTRACT_STAGE)

# $(call run_partition_layout,SCRIPT,LOG,CORNER[,HOLD_CORNER]): one layout run on the level of the target's folder
define run_partition_layout
	@mkdir -p $(@D)/logs
	@echo "layout: $(1) for $(call level_of,$(@D))"
	@$(call partition_env,$(call level_of,$(@D)),$(3),$(4)) $(call lay_out,$(1)) > $(@D)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(@D)/logs/$(2).log; exit 1; }
endef

.SECONDEXPANSION:

# SYNTHESIS
$(call in_partitions,rtl.f): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_$(call level_of,$(@D))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call in_partitions,1_synth.stamp): %/1_synth.stamp: %/rtl.f $$(RTL_$$(notdir $$*)) \
    $$(call partition_sdc,$$(notdir $$*)) tools/synth.tcl scripts/cell_summary.py FORCE
	$(call content_stamp,$(call synthesize,$(call level_of,$*),,,,,$(LIBS_slow),$(MACROS_$(call level_of,$*)),$(SYNTH_DONT_USE)))

$(call in_partitions,synth.v): %/synth.v: %/1_synth.stamp
	@echo "synthesis: $(call level_of,$*)"
	@mkdir -p $*/logs
	@$(call synthesize,$(call level_of,$*),$*/rtl.f,$(call partition_sdc,$(call level_of,$*)),$@,$*, \
	  $(LIBS_slow),$(foreach macro,$(MACROS_$(call level_of,$*)),$(LIB_DIR)/$(macro).lib),$(SYNTH_DONT_USE)) \
	  > $*/logs/1_synth.log 2>&1 || { tail -n 30 $*/logs/1_synth.log; exit 1; }
	@python3 scripts/cell_summary.py $@ --output $*/synth_summary.txt \
	  --liberty $(LIBS_slow) $(foreach macro,$(MACROS_$(call level_of,$*)),$(LIB_DIR)/$(macro).lib)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
PARTITION_LAYOUT_COMMON := flow/common/setup.tcl

$(call in_laid_out,2_floorplan.stamp): %/2_floorplan.stamp: %/synth.v flow/partition/floorplan.tcl \
    flow/partition/$$(notdir $$*).tcl $$(call partition_sdc,$$(notdir $$*)) $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,3_macros.stamp): %/3_macros.stamp: %/2_floorplan.odb flow/partition/macros.tcl \
    flow/partition/$$(notdir $$*).tcl flow/partition/$$(notdir $$*)_macros.tcl $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,4_pins.stamp): %/4_pins.stamp: %/3_macros.odb flow/partition/pins.tcl \
    flow/partition/$$(notdir $$*).tcl flow/partition/$$(notdir $$*)_pins.tcl $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,5_pdn.stamp): %/5_pdn.stamp: %/4_pins.odb flow/partition/pdn.tcl $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,6_scan.stamp): %/6_scan.stamp: %/5_pdn.odb flow/partition/scan.tcl scripts/scan_swap.tcl \
    $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,7_stitch.stamp): %/7_stitch.stamp: %/6_scan.odb flow/partition/global_place.tcl \
    flow/partition/$$(notdir $$*).tcl scripts/scan_stitch.tcl $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

$(call in_laid_out,8_place.stamp): %/8_place.stamp: %/7_stitch.odb flow/partition/place.tcl \
    flow/partition/$$(notdir $$*).tcl scripts/scan_check.tcl $$(call partition_sdc,$$(notdir $$*)) \
    $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow) $(call lay_out,))

PARTITION_SCRIPT_2_floorplan := floorplan
PARTITION_SCRIPT_3_macros := macros
PARTITION_SCRIPT_4_pins := pins
PARTITION_SCRIPT_5_pdn := pdn
PARTITION_SCRIPT_6_scan := scan
PARTITION_SCRIPT_7_stitch := global_place
PARTITION_SCRIPT_8_place := place
PARTITION_LAYOUT_STAGES := 2_floorplan 3_macros 4_pins 5_pdn 6_scan 7_stitch 8_place

$(foreach stage,$(PARTITION_LAYOUT_STAGES),$(call in_laid_out,$(stage).odb)): %.odb: %.stamp
	$(call run_partition_layout,flow/partition/$(PARTITION_SCRIPT_$(notdir $*)).tcl,$(notdir $*),slow)

$(call in_laid_out,placed.def): %/placed.def: %/8_place.odb
	@test -f $@ && touch $@

# ROUTING STAGES
# Setup is repaired at the slow corner and hold at both.
$(call in_laid_out,9_cts.stamp): %/9_cts.stamp: %/8_place.odb flow/partition/cts.tcl \
    flow/partition/$$(notdir $$*).tcl $$(call partition_sdc,$$(notdir $$*)) $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow,fast) $(call lay_out,))

$(call in_laid_out,10_groute.stamp): %/10_groute.stamp: %/9_cts.odb flow/partition/groute.tcl \
    flow/partition/$$(notdir $$*).tcl $$(call partition_sdc,$$(notdir $$*)) $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow,fast) $(call lay_out,))

$(call in_laid_out,11_route.stamp): %/11_route.stamp: %/10_groute.odb flow/partition/route.tcl \
    $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow,fast) $(call lay_out,))

$(call in_laid_out,final.stamp): %/final.stamp: %/11_route.odb flow/partition/finish.tcl scripts/scan_check.tcl \
    $$(call partition_sdc,$$(notdir $$*)) $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$*),slow,fast) $(call lay_out,))

PARTITION_SCRIPT_9_cts := cts
PARTITION_SCRIPT_10_groute := groute
PARTITION_SCRIPT_11_route := route
PARTITION_SCRIPT_final := finish
PARTITION_ROUTE_STAGES := 9_cts 10_groute 11_route final

$(foreach stage,$(PARTITION_ROUTE_STAGES),$(call in_laid_out,$(stage).odb)): %.odb: %.stamp
	$(call run_partition_layout,flow/partition/$(PARTITION_SCRIPT_$(notdir $*)).tcl,$(notdir $*),slow,fast)

$(call in_own_final,final.def) $(call in_own_final,final.v): %: $$(@D)/final.odb
	@test -f $@ && touch $@

# GDS
# The memories ship LEF views only, so their cells keep the LEF's pins.
PARTITION_CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PARTITION_GDS_ALLOW_EMPTY := fake.*
partition_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)

$(call in_partitions,final.gds): %/final.gds: %/final.def scripts/merge_gds.py
	@echo "gds: $(call level_of,$*)"
	@python3 scripts/merge_gds.py $< $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(call partition_lefs,$(call level_of,$*)) --cells $(PARTITION_CELL_GDS) \
	  --allow-empty '$(PARTITION_GDS_ALLOW_EMPTY)' > $*/logs/gds.log 2>&1 \
	  || { tail -n 30 $*/logs/gds.log; exit 1; }

# PICTURES
# The routed picture is coarser, so that it stays small enough to keep with the runs.
PARTITION_PICTURE_RESOLUTION := 0.1
PARTITION_ROUTED_PICTURE_RESOLUTION := 0.35
$(call in_partitions,placed.png): %/placed.png: %/placed.def scripts/picture.tcl
	@echo "picture: $(call level_of,$*)"
	@PICTURE_LEFS="$(call partition_lefs,$(call level_of,$*))" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PARTITION_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $*/logs/picture.log 2>&1 \
	  || { tail -n 30 $*/logs/picture.log; exit 1; }

$(call in_partitions,final.png): %/final.png: %/final.def scripts/picture.tcl
	@echo "picture: routed $(call level_of,$*)"
	@PICTURE_LEFS="$(call partition_lefs,$(call level_of,$*))" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PARTITION_ROUTED_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $*/logs/picture_final.log 2>&1 \
	  || { tail -n 30 $*/logs/picture_final.log; exit 1; }

# CONGESTION AT PLACEMENT
# The placed partition routed globally as the flow's global route routes it, before the tree and repair, and
# its congestion round the memories judged and drawn. The heat map fills only in a session with the GUI.
$(call in_partitions,congestion.txt): %/congestion.txt: %/placed.def scripts/place_congestion.tcl scripts/congestion_map.py
	@echo "congestion: $(call level_of,$*)"
	@CONGESTION_LEFS="$(call partition_lefs,$(call level_of,$*))" CONGESTION_DEF=$< \
	  SIGNAL_LAYERS=$(PARTITION_SIGNAL_LAYERS) CLOCK_LAYERS=$(PARTITION_CLOCK_LAYERS) CONGESTION_ADJUSTMENT=0.25 \
	  CONGESTION_REPORT=$*/congestion.rpt CONGESTION_CSV=$*/congestion.csv QT_QPA_PLATFORM=offscreen \
	  timeout 1200 openroad -gui -no_init -no_splash -threads $(THREADS) scripts/place_congestion.tcl > $*/logs/congestion.log 2>&1 \
	  || { tail -n 30 $*/logs/congestion.log; exit 1; }
	@python3 scripts/congestion_map.py --level $(call level_of,$*) --map $*/congestion.csv --log $*/logs/congestion.log \
	  --def $< --lef $(call partition_lefs,$(call level_of,$*)) --png $*/congestion.png > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(call in_partitions,congestion.png): %/congestion.png: %/congestion.txt

.PHONY: $(addprefix congestion-,$(PARTITIONS))
$(addprefix congestion-,$(PARTITIONS)): congestion-%: $(BUILD)/%/congestion.txt
	@grep -v 'ring of' $<

# The lane's map judged against a copy of its router log that shows overflow; the check must fail.
.PHONY: congestion-map-fault
congestion-map-fault: $(BUILD)/wrw_lane/congestion.txt
	@mkdir -p $(BUILD)/faults
	@sed -E 's|^(Total +[0-9]+ +[0-9]+ +[0-9.]+% +)[0-9]+ */ *[0-9]+ */ *[0-9]+|\13 / 2 / 5|' $(BUILD)/wrw_lane/logs/congestion.log \
	  > $(BUILD)/faults/congestion_overflow.log
	@if python3 scripts/congestion_map.py --level wrw_lane --map $(BUILD)/wrw_lane/congestion.csv \
	    --log $(BUILD)/faults/congestion_overflow.log --def $(BUILD)/wrw_lane/placed.def \
	    --lef $(call partition_lefs,wrw_lane) --png $(BUILD)/faults/congestion.png > $(BUILD)/faults/congestion.txt 2>&1; then \
	  echo "congestion-map-fault: the check passed a global route with overflow"; exit 1; \
	elif grep -q 'overflows by 5' $(BUILD)/faults/congestion.txt; then \
	  echo "congestion-map-fault: failed as it must: $$(grep -m1 'overflows by' $(BUILD)/faults/congestion.txt)"; \
	else \
	  tail -n 5 $(BUILD)/faults/congestion.txt; echo "congestion-map-fault: failed for another reason"; exit 1; \
	fi

# ABSTRACTS
# One layout session for each corner, so that no view takes another corner's delays.
PARTITION_CORNERS := slow typical fast
abstract_views = $(1)/$(notdir $(1)).lef $(foreach corner,$(PARTITION_CORNERS),$(1)/$(notdir $(1))_$(corner).lib)

$(foreach corner,$(PARTITION_CORNERS),$(call in_partitions,abstract_$(corner).stamp)): %.stamp: \
    $$(@D)/$(PARTITION_ABSTRACT_STAGE).odb flow/common/abstract.tcl $$(call partition_sdc,$$(notdir $$(@D))) \
    $(PARTITION_LAYOUT_COMMON) FORCE
	$(call content_stamp,$(call partition_env,$(call level_of,$(@D)),$(subst abstract_,,$(notdir $*))) $(call lay_out,))

$(foreach level,$(PARTITIONS),$(foreach corner,$(PARTITION_CORNERS),$(BUILD)/$(level)/$(level)_$(corner).lib)): \
    $(BUILD)/%.lib: $(BUILD)/$$(dir $$*)abstract_$$(lastword $$(subst _, ,$$*)).stamp
	$(call run_partition_layout,flow/common/abstract.tcl,abstract_$(lastword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))

$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef): %.lef: %_slow.lib
	@test -f $@ && touch $@

# TARGETS
.PHONY: place-all route-all $(foreach level,$(PARTITIONS),synth-$(level) place-$(level) picture-$(level) abstract-$(level) \
  route-$(level) final-$(level) gds-$(level) picture-final-$(level))
place-all: $(addprefix place-,$(PARTITIONS))
route-all: $(addprefix route-,$(PARTITIONS))

$(addprefix synth-,$(PARTITIONS)): synth-%: $(BUILD)/%/synth.v
	@cat $(BUILD)/$*/synth_summary.txt

$(addprefix place-,$(PARTITIONS)): place-%: $(BUILD)/%/placed.def
	@cat $(BUILD)/$*/place_report.txt

$(addprefix picture-,$(PARTITIONS)): picture-%: $(BUILD)/%/placed.png

$(addprefix abstract-,$(PARTITIONS)): abstract-%: $$(call abstract_views,$(BUILD)/%)

$(addprefix route-,$(PARTITIONS)): route-%: $(BUILD)/%/11_route.odb
	@cat $(BUILD)/$*/cts_report.txt $(BUILD)/$*/groute_report.txt $(BUILD)/$*/route_report.txt

$(addprefix final-,$(PARTITIONS)): final-%: $(BUILD)/%/final.def
	@cat $(BUILD)/$*/final_report.txt

$(addprefix gds-,$(PARTITIONS)): gds-%: $(BUILD)/%/final.gds

$(addprefix picture-final-,$(PARTITIONS)): picture-final-%: $(BUILD)/%/final.png
