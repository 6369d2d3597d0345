# IDLE POWER
# Each level's routed netlist runs with clk on, the reset released and no transfer offered. Its activity over
# the idle window then gives its power at the typical corner on the parasitics of its sign-off run, with the
# memories' assumed power added as sign-off adds it. The top runs with the partitions' netlists inside it.
include tools/idle_power.mk

IDLE_POWER_DIR ?= $(BUILD)/power
IDLE_POWER_WORK := $(IDLE_POWER_DIR)/idle
IDLE_POWER_LEVELS := wrw_lane wrw_reorder wrw_top
PYTHON ?= python3
STA ?= sta

$(foreach level,$(IDLE_POWER_LEVELS),$(eval IDLE_POWER_NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))
$(foreach level,$(IDLE_POWER_LEVELS),$(eval IDLE_POWER_SIGNOFF_DIR_$(level) ?= $(BUILD)/signoff/$(level)))
idle_power_spef = $(IDLE_POWER_SIGNOFF_DIR_$(1))/parasitics/TT.spef

# WINDOW
# The window starts once the queue tables are cleared and db_ready has risen, which takes about 270 cycles
# from time 0 with cpl_idle high. The run ends with the window.
IDLE_POWER_PERIOD_PS := 952         # clk in functional mode
IDLE_POWER_START_CYCLES ?= 400
IDLE_POWER_WINDOW_CYCLES ?= 2000
idle_power_parameters = PERIOD_PS=$(IDLE_POWER_PERIOD_PS) START_CYCLES=$(1) WINDOW_CYCLES=$(IDLE_POWER_WINDOW_CYCLES)

# Rewritten only when the window or the start changes, so that a run with other settings is made anew
$(IDLE_POWER_WORK)/window.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(call idle_power_parameters,$(IDLE_POWER_START_CYCLES)) $(IDLE_SIM_START)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LEVELS
IDLE_POWER_PARTS_wrw_lane := wrw_lane
IDLE_POWER_PARTS_wrw_reorder := wrw_reorder
IDLE_POWER_PARTS_wrw_top := wrw_top wrw_lane wrw_reorder
IDLE_POWER_INSTANCES_wrw_lane := u_lane0 u_lane1 u_lane2 u_lane3
IDLE_POWER_INSTANCES_wrw_reorder := u_reorder
$(foreach level,$(IDLE_POWER_LEVELS),$(eval IDLE_POWER_MACROS_$(level) := \
  $(sort $(foreach part,$(IDLE_POWER_PARTS_$(level)),$(MACROS_$(part))))))

# Parasitics by scope: the level's own under its module name, and at the top each partition's under its instances
idle_power_parasitics = $(1) $(call idle_power_spef,$(1)) $(if $(filter wrw_top,$(1)), \
  $(foreach part,$(PARTITIONS),$(foreach instance,$(IDLE_POWER_INSTANCES_$(part)),$(instance) $(call idle_power_spef,$(part)))))

# Assumed memory power in mW, as MASTER VALUE pairs from the limits of every level that holds memories
idle_power_macro_mw = $$($(PYTHON) -c 'import sys, tomllib; \
  print(" ".join(f"{name} {value}" for path in sys.argv[1:] \
  for name, value in tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {}).items()))' \
  $(foreach part,$(IDLE_POWER_PARTS_$(1)),signoff/$(part).limits.toml))

IDLE_POWER_MODELS := tb/wrw_tb_faults.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
  models/fakeregfile_128x64.sv $(CHECKS_DIR)/cells.v

# MEMORY LIBERTY
# The timer takes no activity from the simulation at the outputs of a clocked arc, so each memory's read
# data would go unannotated. The arcs are made combinational, as in the sign-off's own power run.
IDLE_POWER_MEMORIES := $(sort $(foreach level,$(IDLE_POWER_LEVELS),$(IDLE_POWER_MACROS_$(level))))

$(foreach memory,$(IDLE_POWER_MEMORIES),$(IDLE_POWER_WORK)/$(memory).lib): $(IDLE_POWER_WORK)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed -E 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/' $< > $@

# NETLISTS
# Fill and tap cells have no function, no model and no Liberty, so they are left out of both runs.
define idle_power_netlist
$(IDLE_POWER_WORK)/$(1).v: $(IDLE_POWER_NETLIST_$(1))
	mkdir -p $$(@D)
	grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$$$' $$< > $$@
	@grep -q '^module $(1) ' $$@ || { echo "idle-power: $$< holds no module $(1)"; rm -f $$@; exit 1; }
endef
$(foreach level,$(IDLE_POWER_LEVELS),$(eval $(call idle_power_netlist,$(level))))

# RUNS
# The simulator escapes the dots, brackets and dollar signs of the netlist's names, and the timer matches
# the names of a SAIF file as they stand, so the escapes are taken out.
define idle_power_level
$(IDLE_POWER_WORK)/$(1)_files.f: $(IDLE_POWER_MODELS) $(foreach part,$(IDLE_POWER_PARTS_$(1)),$(IDLE_POWER_WORK)/$(part).v) \
    tests/cases/idle_tb.sv
	mkdir -p $$(@D)
	printf '%s\n' $$^ > $$@

$(IDLE_POWER_WORK)/$(1).saif: $(IDLE_POWER_WORK)/$(1)_files.f $(IDLE_POWER_WORK)/window.txt
	@echo "idle-power: simulation of $(1), window of $(IDLE_POWER_WINDOW_CYCLES) cycles from cycle $(IDLE_POWER_START_CYCLES)"
	@rm -f $$@ $(IDLE_POWER_WORK)/$(1)_escaped.saif
	@$$(call sim_idle,$$<,$(1),$$(call idle_power_parameters,$(IDLE_POWER_START_CYCLES)), \
	  $$$$(($(IDLE_POWER_START_CYCLES) * $(IDLE_POWER_PERIOD_PS))),$(IDLE_POWER_WORK)/$(1)_escaped.saif) \
	  > $(IDLE_POWER_WORK)/$(1)_sim.log 2>&1 && grep -q '^IDLE WINDOW: $(1) ' $(IDLE_POWER_WORK)/$(1)_sim.log \
	  || { grep -E 'IDLE|[Ee]rror' $(IDLE_POWER_WORK)/$(1)_sim.log | head -20; \
	       echo "idle-power: the simulation of $(1) failed, see $(IDLE_POWER_WORK)/$(1)_sim.log"; exit 1; }
	@grep -E '^IDLE (OPEN|WINDOW)' $(IDLE_POWER_WORK)/$(1)_sim.log
	@sed -e 's/\\\(.\)/\1/g' $(IDLE_POWER_WORK)/$(1)_escaped.saif > $$@
	@rm $(IDLE_POWER_WORK)/$(1)_escaped.saif

$(IDLE_POWER_DIR)/$(1)_idle.txt: $(IDLE_POWER_WORK)/$(1).saif $(foreach part,$(IDLE_POWER_PARTS_$(1)), \
    $(IDLE_POWER_WORK)/$(part).v $(call idle_power_spef,$(part)) signoff/$(part).limits.toml) \
    $(foreach memory,$(IDLE_POWER_MACROS_$(1)),$(IDLE_POWER_WORK)/$(memory).lib) scripts/idle_power.tcl
	@echo "idle-power: power of $(1)"
	@IDLE_LEVEL=$(1) IDLE_LIBS="$(LIBS_typical) $(foreach memory,$(IDLE_POWER_MACROS_$(1)),$(IDLE_POWER_WORK)/$(memory).lib)" \
	  IDLE_NETLISTS="$(foreach part,$(IDLE_POWER_PARTS_$(1)),$(IDLE_POWER_WORK)/$(part).v)" \
	  IDLE_PARASITICS="$$(strip $$(call idle_power_parasitics,$(1)))" \
	  IDLE_ACTIVITY=$(IDLE_POWER_WORK)/$(1).saif IDLE_SCOPE=idle_tb/$(1)/dut \
	  IDLE_START_PS=$$$$(($(IDLE_POWER_START_CYCLES) * $(IDLE_POWER_PERIOD_PS))) \
	  IDLE_WINDOW_PS=$$$$(($(IDLE_POWER_WINDOW_CYCLES) * $(IDLE_POWER_PERIOD_PS))) IDLE_PERIOD_PS=$(IDLE_POWER_PERIOD_PS) \
	  IDLE_MACROS="$(IDLE_POWER_MACROS_$(1))" IDLE_MACRO_MW="$$(call idle_power_macro_mw,$(1))" IDLE_REPORT=$$@.new \
	  $(STA) -no_init -no_splash -exit scripts/idle_power.tcl > $(IDLE_POWER_WORK)/$(1)_power.log 2>&1 \
	  && test -s $$@.new \
	  || { grep -v 'Warning 1212' $(IDLE_POWER_WORK)/$(1)_power.log | tail -n 20; rm -f $$@.new; \
	       echo "idle-power: the power run of $(1) failed, see $(IDLE_POWER_WORK)/$(1)_power.log"; exit 1; }
	@mv $$@.new $$@

.PHONY: idle-power-$(1)
idle-power-$(1): $(IDLE_POWER_DIR)/$(1)_idle.txt
	@cat $$<
endef
$(foreach level,$(IDLE_POWER_LEVELS),$(eval $(call idle_power_level,$(level))))

.PHONY: idle-power idle-power-fault
idle-power: $(addprefix idle-power-,$(IDLE_POWER_LEVELS))

# The lane's window started at cycle 200, before its queue tables are cleared. The run must stop there.
IDLE_POWER_FAULT_DIR := $(IDLE_POWER_WORK)/fault

idle-power-fault: $(IDLE_POWER_WORK)/wrw_lane_files.f
	@mkdir -p $(IDLE_POWER_FAULT_DIR)
	@if $(call sim_idle,$<,wrw_lane,$(call idle_power_parameters,200),$$((200 * $(IDLE_POWER_PERIOD_PS))), \
	    $(IDLE_POWER_FAULT_DIR)/early.saif) > $(IDLE_POWER_FAULT_DIR)/early.log 2>&1; then \
	  echo "idle-power-fault: the run passed a window that starts before the lane is open"; exit 1; \
	elif grep -q '^IDLE FAIL: wrw_lane: bist_cleared is 0 at the start of the window' $(IDLE_POWER_FAULT_DIR)/early.log; then \
	  echo "idle-power-fault: failed as it must: $$(grep -m1 '^IDLE FAIL' $(IDLE_POWER_FAULT_DIR)/early.log)"; \
	else \
	  tail -5 $(IDLE_POWER_FAULT_DIR)/early.log; echo "idle-power-fault: failed for another reason"; exit 1; \
	fi
