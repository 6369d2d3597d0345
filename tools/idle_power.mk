# IDLE RUN FOR POWER
# $(call sim_idle,FILE_LIST,LEVEL,PARAMETERS,FROM_PS,ACTIVITY): the idle bench on one level from a two-state
# start of every flop and memory word of the level, with the bench's parameters given as NAME=VALUE words.
# The level's switching activity goes to ACTIVITY in SAIF, from FROM_PS (ticks of 1 ps) to the end of the run.
IDLE_SIM_START ?= random:1
sim_idle = $(SIM) sim -f $(1) --top idle_tb -G LEVEL=\"$(2)\" $(foreach parameter,$(3),-G $(parameter)) \
  --threads $(SIM_THREADS) -nospecify --two-state=$(IDLE_SIM_START) --two-state-module $(2) \
  --activity $(5) --activity-scope idle_tb.$(2).dut --activity-from $(4)
