# TOP LEVEL
# The partitions enter as hardened blocks, through the abstracts of their placed layouts.
TOP := wrw_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP).sdc
TOP_CONSTRAINTS := $(sort $(wildcard constraints/*))
# The views are named by their full path, which no rule of the partition flow makes, so that the top takes
# them as they stand and never starts a partition's layout.
PARTITION_VIEWS ?= $(abspath $(BUILD))
TOP_MACRO_LEFS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level).lef)
TOP_MACRO_LIBS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_slow.lib)
TOP_MACRO_HOLD_LIBS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_fast.lib)
TOP_MACRO_GDS ?= $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/final.gds)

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

# Stages from the clock tree on load the fast corner too, for hold.
top_hold_env = HOLD_LIB_FILES="$(LIBS_fast) $(TOP_MACRO_HOLD_LIBS)"
TOP_CLOCKED_STAGES := cts global_route route finish
TOP_CLOCKED_COMMON := $(TOP_COMMON) flow/top/timing.tcl $(TOP_SDC) $(TOP_CONSTRAINTS)

# $(call run_top,STAGE): one layout run of the top. A stage that fails loses its database, so that the
# next make runs it again, but keeps its reports.
define run_top
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: $(1) for $(TOP)"
	@$(top_env) $(if $(filter $(1),$(TOP_CLOCKED_STAGES)),$(top_hold_env)) $(call lay_out,flow/top/$(1).tcl) \
	  > $(TOP_DIR)/logs/$(1).log 2>&1 \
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
# Only where the top is laid out here.
ifneq ($(filter $(TOP),$(LAID_OUT_LEVELS)),)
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

# The clock tree balances the partitions' clock pins by the latency in their views, so a new view
# starts the top again from the tree.
$(TOP_DIR)/6_cts.stamp: $(TOP_DIR)/5_place.odb flow/top/cts.tcl $(TOP_MACRO_LIBS) $(TOP_MACRO_HOLD_LIBS) \
    $(TOP_CLOCKED_COMMON) FORCE
	$(call content_stamp,$(top_env) $(top_hold_env))

$(TOP_DIR)/7_grt.stamp: $(TOP_DIR)/6_cts.odb flow/top/global_route.tcl $(TOP_CLOCKED_COMMON) FORCE
	$(call content_stamp,$(top_env) $(top_hold_env))

$(TOP_DIR)/8_route.stamp: $(TOP_DIR)/7_grt.odb flow/top/route.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_env) $(top_hold_env))

$(TOP_DIR)/final.stamp: $(TOP_DIR)/8_route.odb flow/top/finish.tcl scripts/scan_check.tcl $(TOP_CLOCKED_COMMON) FORCE
	$(call content_stamp,$(top_env) $(top_hold_env))

TOP_STAGE_2_floorplan := floorplan
TOP_STAGE_3_pdn := pdn
TOP_STAGE_4_stitch := stitch
TOP_STAGE_5_place := place
TOP_STAGE_6_cts := cts
TOP_STAGE_7_grt := global_route
TOP_STAGE_8_route := route
TOP_STAGE_final := finish
TOP_STAGES := 2_floorplan 3_pdn 4_stitch 5_place 6_cts 7_grt 8_route final

$(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage).odb): %.odb: %.stamp
	$(call run_top,$(TOP_STAGE_$(notdir $*)))

$(TOP_DIR)/placed.def: $(TOP_DIR)/5_place.odb
	@test -f $@ && touch $@

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	@test -f $@ && touch $@

endif

# GDS
# The partitions' own GDS come in whole. The memories inside them ship LEF views only and keep their pins.
TOP_CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_GDS_ALLOW_EMPTY := fake.*

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_MACRO_GDS) scripts/merge_gds.py
	@echo "gds: $(TOP)"
	@python3 scripts/merge_gds.py $< $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --cells $(TOP_CELL_GDS) $(TOP_MACRO_GDS) \
	  --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/gds.log; exit 1; }

# BUMP MAP
ifneq ($(filter $(TOP),$(LAID_OUT_LEVELS)),)
# The map is committed beside the scripts, since sign-off reads it as the grid's sources.
flow/top/bump_map.toml: $(TOP_DIR)/3_pdn.odb flow/top/bumps.tcl
	@mkdir -p $(TOP_DIR)/logs
	@echo "bump map: $(TOP)"
	@$(top_env) BUMP_MAP=$@ $(call lay_out,flow/top/bumps.tcl) > $(TOP_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/bumps.log; exit 1; }
endif

# PICTURE
# At 0.2 um a pixel the top's cells still show between the partitions.
TOP_PICTURE_RESOLUTION := 0.2
# The routed picture is coarser, so that it stays small enough to keep with the runs.
TOP_ROUTED_PICTURE_RESOLUTION := 0.5
$(TOP_DIR)/placed.png $(TOP_DIR)/final.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/top/picture.tcl
	@echo "picture: $(TOP) $*"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(if $(filter final,$*),$(TOP_ROUTED_PICTURE_RESOLUTION),$(TOP_PICTURE_RESOLUTION)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/picture_$*.log; exit 1; }

# ABSTRACT
# The top's own views for the chip, written like the partitions': one session a corner, with the
# partitions' views of that corner.
TOP_CORNERS := slow typical fast
top_abstract_env = LEVEL=$(TOP) CORNER=$(1) RESULTS=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(LIBS_$(1)) $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_$(1).lib)" \
  DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" SDC_FILE=$(TOP_SDC) MACRO_CELLS="" ABSTRACT_STAGE=final
TOP_VIEWS := $(TOP_DIR)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib)

$(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/abstract_$(corner).stamp): $(TOP_DIR)/abstract_%.stamp: \
    $(TOP_DIR)/final.odb flow/common/abstract.tcl flow/common/setup.tcl $(TOP_SDC) \
    $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_$$*.lib) FORCE
	$(call content_stamp,$(call top_abstract_env,$*))

$(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib): $(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/abstract_%.stamp
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: abstract $* for $(TOP)"
	@$(call top_abstract_env,$*) $(call lay_out,flow/common/abstract.tcl) > $(TOP_DIR)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/abstract_$*.log; exit 1; }

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/$(TOP)_slow.lib
	@test -f $@ && touch $@

# TARGETS
.PHONY: synth-$(TOP) place-$(TOP) picture-$(TOP) bumps-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP) picture-final-$(TOP) \
  abstract-$(TOP)
synth-$(TOP): $(TOP_DIR)/synth.v
	@cat $(TOP_DIR)/synth_summary.txt

place-$(TOP): $(TOP_DIR)/placed.def
	@cat $(TOP_DIR)/place_summary.txt

picture-$(TOP): $(TOP_DIR)/placed.png

route-$(TOP): $(TOP_DIR)/8_route.odb
	@cat $(TOP_DIR)/cts_summary.txt $(TOP_DIR)/grt_summary.txt $(TOP_DIR)/route_summary.txt

final-$(TOP): $(TOP_DIR)/final.def
	@cat $(TOP_DIR)/final_summary.txt

gds-$(TOP): $(TOP_DIR)/final.gds

picture-final-$(TOP): $(TOP_DIR)/final.png

bumps-$(TOP): flow/top/bump_map.toml

abstract-$(TOP): $(TOP_VIEWS)

# FLAT TIMING
# Both levels at once: each level's routed netlist and extracted parasitics, the top's constraints of each
# mode, one corner a session. The top's parasitics come from its last stage, the partitions' are extracted
# here from their routed databases.
FLAT_DIR := $(TOP_DIR)/flat
FLAT_MODES := func bist shift
FLAT_CORNERS := slow fast
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_NETLISTS := $(TOP_DIR)/final.v $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/final.v)
FLAT_MEMORY_LIBS := $(foreach level,$(PARTITIONS),$(foreach macro,$(MACROS_$(level)),$(LIB_DIR)/$(macro).lib))
FLAT_PARASITICS := wrw_top $(TOP_DIR)/final.spef $(foreach lane,$(FLAT_LANES),$(lane) $(FLAT_DIR)/wrw_lane.spef) \
  u_reorder $(FLAT_DIR)/wrw_reorder.spef

# $(call flat_run,MODE,CORNER,PARASITICS,REPORT[,TOP_SDC]): one session of flat timing
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2)) $(FLAT_MEMORY_LIBS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_PARASITICS="$(3)" FLAT_SDCS="constraints/mode_$(1).sdc $(or $(5),$(TOP_SDC))" FLAT_REPORT=$(4) THREADS=$(THREADS) \
  $(call lay_out,scripts/flat_timing.tcl)

$(foreach level,$(PARTITIONS),$(FLAT_DIR)/$(level).spef): $(FLAT_DIR)/%.spef: $(PARTITION_VIEWS)/%/final.odb \
    scripts/flat_timing_extract.tcl
	@mkdir -p $(@D)
	@echo "extraction: $*"
	@FLAT_ODB=$< FLAT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(call lay_out,scripts/flat_timing_extract.tcl) > $(FLAT_DIR)/$*_extract.log 2>&1 \
	  || { tail -n 30 $(FLAT_DIR)/$*_extract.log; rm -f $@; exit 1; }

FLAT_INPUTS := $(FLAT_NETLISTS) $(TOP_DIR)/final.spef $(foreach level,$(PARTITIONS),$(FLAT_DIR)/$(level).spef) \
  scripts/flat_timing.tcl $(TOP_SDC) $(TOP_CONSTRAINTS)

# Every mode and corner runs, and the target fails if any of them does.
.PHONY: flat-timing flat-timing-fault flat-timing-endpoint-fault
flat-timing: $(FLAT_INPUTS)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_run,$(mode),$(corner),$(FLAT_PARASITICS),$(FLAT_DIR)/$(mode)_$(corner).rpt) \
	    > $(FLAT_DIR)/$(mode)_$(corner).log 2>&1 || failed=1; \
	  grep -h '^FLAT TIMING' $(FLAT_DIR)/$(mode)_$(corner).rpt 2>/dev/null \
	    || { tail -n 5 $(FLAT_DIR)/$(mode)_$(corner).log; echo "FLAT TIMING FAIL $(mode) $(corner): no verdict"; failed=1; };)) \
	exit $$failed

FLAT_FAULT_DIR := $(BUILD)/faults

# The reorder's parasitics given for lane 0 must stop the run.
FLAT_FAULT_PARASITICS := $(subst u_lane0 $(FLAT_DIR)/wrw_lane.spef,u_lane0 $(FLAT_DIR)/wrw_reorder.spef,$(FLAT_PARASITICS))
flat-timing-fault: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT_DIR)
	@if $(call flat_run,func,slow,$(FLAT_FAULT_PARASITICS),$(FLAT_FAULT_DIR)/flat_timing.rpt) \
	    > $(FLAT_FAULT_DIR)/flat_timing.log 2>&1; then \
	  echo "flat-timing-fault: the run passed with the reorder's parasitics on u_lane0"; exit 1; \
	elif grep -q 'describes wrw_reorder, not wrw_lane of u_lane0' $(FLAT_FAULT_DIR)/flat_timing.log; then \
	  echo "flat-timing-fault: failed as it must: $$(grep -m1 -o 'flat_timing.tcl: .*' $(FLAT_FAULT_DIR)/flat_timing.log)"; \
	else \
	  tail -5 $(FLAT_FAULT_DIR)/flat_timing.log; echo "flat-timing-fault: failed for another reason"; exit 1; \
	fi

# Three faults that the endpoint checks must each fail on, in functional mode at the slow corner: db_valid taken out
# of the doorbell inputs, which leaves the doorbell pin register without a constrained path; tck held at 0, which
# leaves the TAP's registers without a clock; and the leaf buffer that clocks the doorbell pin register passing only
# falling transitions, which leaves that leaf's registers with the clock but no rising edge.
CI_CHECKS += flat-timing-endpoint-fault
FLAT_ENDPOINT_FAULT_PORT := db_valid
FLAT_ENDPOINT_FAULT_SDC := $(FLAT_FAULT_DIR)/flat_endpoint.sdc
FLAT_CLOCK_FAULT_SDC := $(FLAT_FAULT_DIR)/flat_clock.sdc
FLAT_ENDPOINT_FAULT_MESSAGE := unconstrained endpoints, the first u_db_in\.pin_valid
FLAT_CLOCK_FAULT_MESSAGE := registers without a clock edge, the first u_tap\.
FLAT_RISING_FAULT_SDC := $(FLAT_FAULT_DIR)/flat_rising.sdc
FLAT_RISING_FAULT_REGISTER := u_db_in.pin_valid$$_DFF_P_
FLAT_RISING_FAULT_MESSAGE := registers without a clock edge, the first u_db_in\.

# $(call flat_fault,NAME,TOP_SDC,MESSAGE)
define flat_fault
	@if $(call flat_run,func,slow,$(FLAT_PARASITICS),$(FLAT_FAULT_DIR)/flat_$(1).rpt,$(2)) \
	    > $(FLAT_FAULT_DIR)/flat_$(1).log 2>&1; then \
	  echo "flat-timing-endpoint-fault: the run passed the $(1) fault"; exit 1; \
	elif grep -q '^FLAT TIMING FAIL func slow: .*$(3)' $(FLAT_FAULT_DIR)/flat_$(1).rpt; then \
	  echo "flat-timing-endpoint-fault: failed as it must: $$(grep -m1 '^FLAT TIMING FAIL' $(FLAT_FAULT_DIR)/flat_$(1).rpt)"; \
	else \
	  tail -5 $(FLAT_FAULT_DIR)/flat_$(1).log; echo "flat-timing-endpoint-fault: the $(1) fault failed for another reason"; exit 1; \
	fi
endef

flat-timing-endpoint-fault: $(FLAT_INPUTS) tests/faults/drop_port.py
	@mkdir -p $(FLAT_FAULT_DIR)
	@python3 tests/faults/drop_port.py $(TOP_SDC) $(FLAT_ENDPOINT_FAULT_SDC) --port $(FLAT_ENDPOINT_FAULT_PORT)
	$(call flat_fault,endpoint,$(FLAT_ENDPOINT_FAULT_SDC),$(FLAT_ENDPOINT_FAULT_MESSAGE))
	@{ cat $(TOP_SDC); echo 'set_case_analysis 0 [get_ports tck]'; } > $(FLAT_CLOCK_FAULT_SDC)
	$(call flat_fault,clock,$(FLAT_CLOCK_FAULT_SDC),$(FLAT_CLOCK_FAULT_MESSAGE))
	@{ cat $(TOP_SDC); echo 'set_case_analysis falling [get_pins -of_objects [get_nets -of_objects [get_pins {$(FLAT_RISING_FAULT_REGISTER)/CLK}]] -filter "direction == output"]'; } \
	  > $(FLAT_RISING_FAULT_SDC)
	$(call flat_fault,rising,$(FLAT_RISING_FAULT_SDC),$(FLAT_RISING_FAULT_MESSAGE))

# VOLTAGE MAP
# The top's VSS drop from its last whole sign-off run, for the run records.
runs/wrw_top_vss_drop.png: $(BUILD)/signoff/wrw_top/ir/VSS.voltage.csv $(TOP_DIR)/final.def scripts/voltage_map.py
	python3 scripts/voltage_map.py --voltages $< --def $(TOP_DIR)/final.def --net VSS --supply 0 \
	  $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef)) --output $@
	rm -f $@.ppm

# A probe, not a check: the doorbell pin register clocked through an added inverter. Its clock pin still sees rising
# transitions, from the clock's fall, so the clock-edge check counts it clocked; the run fails on setup and on the
# inverter's missing parasitics instead. The probe prints what the run found.
FLAT_INVERTED_NETLIST := $(FLAT_FAULT_DIR)/inverted_clock.v
.PHONY: flat-timing-inverted-clock-probe
flat-timing-inverted-clock-probe: FLAT_NETLISTS := $(FLAT_INVERTED_NETLIST) $(filter-out $(TOP_DIR)/final.v,$(FLAT_NETLISTS))
flat-timing-inverted-clock-probe: $(FLAT_INPUTS) tests/faults/invert_clock.py
	@mkdir -p $(FLAT_FAULT_DIR)
	@python3 tests/faults/invert_clock.py $(TOP_DIR)/final.v '$(FLAT_RISING_FAULT_REGISTER)' $(FLAT_INVERTED_NETLIST)
	@$(call flat_run,func,slow,$(FLAT_PARASITICS),$(FLAT_FAULT_DIR)/flat_inverted.rpt) \
	  > $(FLAT_FAULT_DIR)/flat_inverted.log 2>&1; \
	grep -h '^FLAT TIMING' $(FLAT_FAULT_DIR)/flat_inverted.rpt || { tail -n 5 $(FLAT_FAULT_DIR)/flat_inverted.log; exit 1; }
