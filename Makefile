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

include tools/tools.mk
include flow/partition.mk
-include flow/top.mk

.PHONY: model
model:
	$(MAKE) -C model
