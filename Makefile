SHELL := /bin/bash
BUILD := build
.DEFAULT_GOAL := place-all

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Liberty of one corner (SS, TT or FF) in every Vt flavour. LVT comes first,
# since the first file sets the units (ps, fF).
corner_libs = $(foreach flavour,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
LIBS_slow := $(call corner_libs,SS)
LIBS_typical := $(call corner_libs,TT)
LIBS_fast := $(call corner_libs,FF)

# The platform's barred cells, and flops without a scan twin. Synthesis maps
# every flop to DFFHQN, which layout swaps for SDFH.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4* DFFL* DFFASR*
LAYOUT_DONT_USE := $(PLATFORM_DONT_USE) SDFL* DFFHQx4* DFFL* DFFASR*

# Reruns a stage only when the content of an input changes: the stamp file is
# written anew, and so dated anew, only when the sums of its inputs or the
# settings given as the argument differ from the last run.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# LAYOUTS OF THIS RELEASE
# Every level is laid out from its sources on the outlines of release 1.4, with release 1.2's arrangement of
# macros and pins, placed by the same scripts.
LAID_OUT_LEVELS := wrw_lane wrw_reorder wrw_top

include tools/tools.mk
include flow/partition.mk
-include flow/top.mk
include tools/equivalence.mk

.PHONY: model
model:
	$(MAKE) -C model

include scripts/checks.mk
include scripts/bench_seeds.mk
include scripts/handoff.mk
include scripts/bist_hier.mk
include scripts/collar.mk
include scripts/clock_gates.mk
include scripts/target_table.mk
include scripts/power.mk
include scripts/idle_power.mk
include scripts/reports.mk
include scripts/lane_start.mk
include scripts/shift_timing.mk
include scripts/rate_many.mk
include scripts/rate_study.mk

# FLOORPLAN AND SCAN TARGETS
PLACED_LEVELS := wrw_lane wrw_reorder wrw_top
OPENROAD_PYTHON := openroad -python -exit

.PHONY: check-floorplan check-floorplan-fault
# Utilization is measured on the routed layout, with the tree and repair buffers, as the plan defines it.
check-floorplan: $(foreach level,$(PLACED_LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/final.def)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  $(foreach level,$(PLACED_LEVELS),$(level) $(BUILD)/$(level)/placed.def:$(BUILD)/$(level)/final.def) \
	  > $(BUILD)/check_floorplan.log 2>&1 || { grep -E '^(FAIL|OPEN|FLOORPLAN)' $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(wrw_|OPEN|FAIL|FLOORPLAN)' $(BUILD)/check_floorplan.log

# The lane's bank 0 memories are turned to face the core's west edge; the check must fail on it.
check-floorplan-fault: $(BUILD)/wrw_lane/placed.def
	mkdir -p $(BUILD)/faults
	python3 tests/faults/turn_macro.py $< u_qtab.u_bank0_ptr.u_macro $(BUILD)/faults/turned.def
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py wrw_lane $(BUILD)/faults/turned.def > $(BUILD)/faults/turned.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a turned macro"; exit 1; \
	elif grep -q 'in front of its pins' $(BUILD)/faults/turned.log; then \
	  echo "check-floorplan-fault: failed as it must: $$(grep -m1 'in front of its pins' $(BUILD)/faults/turned.log)"; \
	else \
	  tail -5 $(BUILD)/faults/turned.log; echo "check-floorplan-fault: failed for another reason"; exit 1; \
	fi

# VT SHARES OF THE ROUTED NETLISTS
# Each level's own cells, with fill and taps left out, and the partitions counted as macros at the top.
SLVT_LIMIT := 25
level_libs = $(LIBS_slow) $(if $(filter wrw_top,$(1)),$(TOP_MACRO_LIBS),$(call partition_macro_libs,$(1)))

.PHONY: slvt-share slvt-share-fault
slvt-share: $(foreach level,$(PLACED_LEVELS),$(BUILD)/$(level)/final.v)
	$(foreach level,$(PLACED_LEVELS),python3 scripts/cell_summary.py $(BUILD)/$(level)/final.v --max-slvt $(SLVT_LIMIT) \
	  --liberty $(call level_libs,$(level)) --output $(BUILD)/$(level)/final_summary_cells.txt && \
	  echo "$(level): SLVT $$(grep slvt_pct $(BUILD)/$(level)/final_summary_cells.txt | cut -d' ' -f2)% of the cells" &&) true

# The lane's netlist against a limit of 1%; the check must fail on it.
slvt-share-fault: $(BUILD)/wrw_lane/final.v
	@if python3 scripts/cell_summary.py $< --max-slvt 1 --liberty $(call level_libs,wrw_lane) > /dev/null 2> $(BUILD)/slvt_fault.log; then \
	  echo "slvt-share-fault: the check passed a share over its limit"; exit 1; \
	elif grep -q 'over 1%' $(BUILD)/slvt_fault.log; then \
	  echo "slvt-share-fault: failed as it must: $$(cat $(BUILD)/slvt_fault.log)"; \
	else \
	  cat $(BUILD)/slvt_fault.log; echo "slvt-share-fault: failed for another reason"; exit 1; \
	fi

# ABSTRACT VIEWS
# Each level's LEF and Liberty of every corner against its routed netlist and outline.
view_args = $(1) --netlist $(BUILD)/$(1)/final.v --def $(BUILD)/$(1)/final.def --lef $(BUILD)/$(1)/$(1).lef \
  --slow $(BUILD)/$(1)/$(1)_slow.lib --typical $(BUILD)/$(1)/$(1)_typical.lib

.PHONY: check-views check-views-fault
check-views: abstract-wrw_lane abstract-wrw_reorder abstract-wrw_top
	$(foreach level,$(PLACED_LEVELS),python3 scripts/check_views.py $(call view_args,$(level)) \
	  --fast $(BUILD)/$(level)/$(level)_fast.lib &&) true

# The slow view given as the fast one, as when a view is written with both corners loaded; the check must fail.
check-views-fault: abstract-wrw_lane
	@if python3 scripts/check_views.py $(call view_args,wrw_lane) --fast $(BUILD)/wrw_lane/wrw_lane_slow.lib \
	    > $(BUILD)/views_fault.log 2>&1; then \
	  echo "check-views-fault: the check passed a fast view with the slow delays"; exit 1; \
	elif grep -q 'is not fastest at the fast corner' $(BUILD)/views_fault.log; then \
	  echo "check-views-fault: failed as it must: $$(grep -m1 'not fastest' $(BUILD)/views_fault.log)"; \
	else \
	  cat $(BUILD)/views_fault.log; echo "check-views-fault: failed for another reason"; exit 1; \
	fi

# SIGN-OFF RUNS OF CI
# make ci runs the jobs below side by side in a make of its own and fails at the end if any of them did.
# Each job writes its log to $(SIGNOFF_CI)/JOB.log and prints its verdict lines, or the end of that log.
SIGNOFF_CI := $(BUILD)/ci
LEVELS := wrw_top wrw_lane wrw_reorder
CI_FUNCTION_wrw_top := lock,design,bench,coverage,mutants
CI_FUNCTION_wrw_lane := lock,design,bench,coverage,mutants
CI_FUNCTION_wrw_reorder := lock,design,bench,coverage,mutants

# Cores of each sign-off run, which runs that many simulations or timing sessions at a time. The top's
# mutants are the longest job of CI, so they get the most. An early run times three modes at three
# corners and then audits each mode on two cores, so 5 cores take the lane through in two rounds.
CI_CORES_wrw_top := 10
CI_CORES_wrw_lane := 3
CI_CORES_wrw_reorder := 3
CI_EARLY_CORES_wrw_top := 3
CI_EARLY_CORES_wrw_lane := 5
CI_EARLY_CORES_wrw_reorder := 3

# The function runs are many one-core simulations, and they yield the processor to the other jobs. A layout
# or timing session on several threads waits for its slowest thread, so it slows down far more than they do
# when the cores are shared.
CI_FUNCTION_NICE := 10

# Makes of their own for the flow and for the own checks. A flow's stages run at THREADS, which the
# recorded layouts depend on, but keep about two cores busy on the average, so two flows go side by side.
CI_FLOW_JOBS := 2
CI_CHECK_JOBS := 4

# Other make files add their checks and fault cases here.
CI_CHECKS += check-floorplan check-floorplan-fault slvt-share slvt-share-fault check-views check-views-fault \
  reset-xcheck $(foreach level,$(PLACED_LEVELS),scan-flush-$(level)) checks-faults equivalence-all equivalence-fault \
  flat-timing flat-timing-fault bench-seeds-rtl bench-seeds-verilator bench-seeds-fault \
  sched-recode-proof sched-recode-proof-fault bench-four-state-rtl $(addprefix congestion-,$(PARTITIONS)) \
  congestion-map-fault $(addprefix shift-timing-,$(PLACED_LEVELS)) shift-timing-fault rate-many-queues \
  rate-many-queues-fault

# Lines that a passing job prints, from sign-off runs and from the own checks
CI_SIGNOFF_LINES := '^(PASS|FAIL|OPEN|N/A|LOCK|SIGNOFF) '
CI_CHECK_LINES := 'PASS|OPEN|as it must|Verdict|SLVT [0-9.]+%'

# $(call ci_job,JOB,COMMAND[,LINES]): one job, timed from the start of make ci, which prints the lines of
# its log that match LINES. The job's name goes to $(SIGNOFF_CI)/passed or $(SIGNOFF_CI)/failed.
CI_SHORTEN := -e 's/; not run: .*//' -e 's/\(Verdict: [A-Z]* (exit 0)\).*/\1/'
define ci_job
	@mkdir -p $(SIGNOFF_CI)
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_CI)/$(1).log 2>&1; then \
	  echo $(1) >> $(SIGNOFF_CI)/passed; \
	  lines=$(if $(3),"$$(grep -E $(3) $(SIGNOFF_CI)/$(1).log | sed $(CI_SHORTEN))"); \
	  printf '%s\n' "ci: $(1) passed in $$(($$(date +%s) - start)) s (started at $$((start - $${CI_START:-$$start})) s)" \
	    $${lines:+"$$lines"}; \
	else \
	  echo $(1) >> $(SIGNOFF_CI)/failed; \
	  printf '%s\n' "ci: $(1) FAILED after $$(($$(date +%s) - start)) s, the end of $(SIGNOFF_CI)/$(1).log:" \
	    "$$(tail -n 40 $(SIGNOFF_CI)/$(1).log)"; \
	  exit 1; \
	fi
endef

.PHONY: ci ci-lock ci-function ci-flow ci-early ci-checks \
  $(foreach level,$(LEVELS),ci-function-$(level) ci-flow-$(level) ci-early-$(level))

ci-lock:
	$(call ci_job,lock,signoff lock,$(CI_SIGNOFF_LINES))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(call ci_job,$*.function,nice -n $(CI_FUNCTION_NICE) signoff run signoff/$*.toml --only $(CI_FUNCTION_$*) \
	  -j $(CI_CORES_$*) --out $(SIGNOFF_CI)/$*.function,$(CI_SIGNOFF_LINES))

ci-function: $(addprefix ci-function-,$(LEVELS))

# Each level's flow is one make, so that no two makes write the stamps of one level. The top names the
# partitions' views by full path and never starts their layout, so it waits for both partitions.
$(addprefix ci-flow-,$(PARTITIONS)): ci-flow-%:
	$(call ci_job,$*.flow,$(MAKE) --no-print-directory -j $(CI_FLOW_JOBS) gds-$* abstract-$* $(BUILD)/$*/synth.v)

ci-flow-wrw_top: $(addprefix ci-flow-,$(PARTITIONS))
	$(call ci_job,wrw_top.flow,$(MAKE) --no-print-directory -j $(CI_FLOW_JOBS) gds-wrw_top abstract-wrw_top \
	  $(BUILD)/wrw_top/synth.v)

ci-flow: ci-flow-wrw_top

# Each early run starts as soon as its own level is built.
$(addprefix ci-early-,$(LEVELS)): ci-early-%: ci-flow-%
	$(call ci_job,$*.early,signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(CI_EARLY_CORES_$*) \
	  --out $(SIGNOFF_CI)/$*.early,$(CI_SIGNOFF_LINES))

ci-early: $(addprefix ci-early-,$(LEVELS))

# The equivalence step picks each level's last database when its make starts, so the checks run in a make
# of their own once every level is built.
ci-checks: ci-flow
	$(call ci_job,checks,$(MAKE) --no-print-directory -k -j $(CI_CHECK_JOBS) $(CI_CHECKS),$(CI_CHECK_LINES))

# The jobs are the prerequisites of one goal, since make says of a goal that another job has already built
# that it had nothing to do.
CI_JOBS := ci-lock $(foreach level,$(LEVELS),ci-function-$(level) ci-flow-$(level) ci-early-$(level)) ci-checks

.PHONY: ci-jobs
ci-jobs: $(CI_JOBS)

ci:
	@rm -f $(SIGNOFF_CI)/passed $(SIGNOFF_CI)/failed
	@start=$$(date +%s); \
	CI_START=$$start $(MAKE) --no-print-directory -k -j ci-jobs; \
	status=$$?; \
	passed=$$(cat $(SIGNOFF_CI)/passed 2>/dev/null | wc -l); \
	echo "ci: $$(($$(date +%s) - start)) s in all$$(test -s $(SIGNOFF_CI)/failed && echo ', failed:' $$(cat $(SIGNOFF_CI)/failed))"; \
	echo "ci: $$passed passed, $$(($(words $(CI_JOBS)) - passed)) failed"; \
	exit $$status

# SIGN-OFF
# Every level is built from its sources to GDS first. The whole runs go one at a time, the partitions
# ahead of the top, whose levels check reads their verdicts. The project's own checks follow, and the
# target fails at the end if any run or check did.
# SIGNOFF_FLAGS=--release runs each level with the release bars. The README's table of targets is written
# from the results last, since it is made from them.
SIGNOFF_LEVELS := wrw_lane wrw_reorder wrw_top
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan slvt-share check-views reset-xcheck $(foreach level,$(PLACED_LEVELS),scan-flush-$(level)) \
  equivalence-all flat-timing flat-timing-endpoint-fault budget-table budget-table-fault check-collars bist-hierarchy \
  check-bist-map check-handoff-views handoff-sdc-fault bench-seeds bench-seeds-fault check-clock-gates \
  check-clock-gates-fault power-report power-report-fault idle-power idle-power-fault clock-report current-density \
  sched-recode-proof sched-recode-proof-fault bench-four-state lane-start-proof lane-start-proof-fault \
  $(addprefix congestion-,$(PARTITIONS)) congestion-map-fault $(addprefix compare-lef-,$(PLACED_LEVELS)) compare-lef-fault \
  compare-lef-moved-fault $(addprefix shift-timing-,$(PLACED_LEVELS)) shift-timing-fault rate-many-queues \
  rate-many-queues-fault

.PHONY: signoff
signoff: ci-flow
	@rm -f $(BUILD)/signoff_failed
	@$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml $(SIGNOFF_FLAGS) -j $(THREADS) \
	  > $(BUILD)/signoff_$(level).log 2>&1 || echo $(level) >> $(BUILD)/signoff_failed; tail -n 1 $(BUILD)/signoff_$(level).log;)
	$(MAKE) --no-print-directory -k -j $(CI_CHECK_JOBS) --output-sync=target $(OWN_CHECKS) \
	  || echo own-checks >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory target-table check-target-table-fault || echo target-table >> $(BUILD)/signoff_failed
	@if test -s $(BUILD)/signoff_failed; then echo "signoff: failed: $$(cat $(BUILD)/signoff_failed)"; exit 1; fi

# PICTURES FOR THE RECORDS
# runs/*.png are generated here from the layout pictures, at a size fit for the README.
runs/wrw_top_placed.png: $(BUILD)/wrw_top/placed.png
	convert $< -resize 900x $@

runs/wrw_top.png: $(BUILD)/wrw_top/final.png
	convert $< -resize 1040x $@

runs/wrw_lane.png runs/wrw_reorder.png: runs/%.png: $(BUILD)/%/final.png
	convert $< -resize 900x900 $@

runs/wrw_lane_congestion.png runs/wrw_reorder_congestion.png: runs/%_congestion.png: $(BUILD)/%/congestion.png
	convert $< -resize 900x900 $@

RECORD_PICTURES := runs/wrw_top_placed.png runs/wrw_top.png runs/wrw_lane.png runs/wrw_reorder.png \
  runs/wrw_lane_congestion.png runs/wrw_reorder_congestion.png
.PHONY: pictures
pictures: $(RECORD_PICTURES)
