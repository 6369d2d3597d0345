# SIMULATOR
SIM ?= poppy
SIM_THREADS ?= 3

# Four-state run of a bench on one level: $(call sim_run,FILE_LIST,TOP,LEVEL,MORE_OPTIONS)
# Cell models carry no timing, so specify blocks are ignored.
sim_run = $(SIM) sim -f $(1) --top $(2) -G LEVEL=\"$(3)\" --threads $(SIM_THREADS) -nospecify $(4)

sim_reset = $(call sim_run,$(1),reset_xcheck_tb,$(2))

# Scan shift with the expected chains as plusargs in a second file list.
sim_scan = $(call sim_run,$(1),scan_flush_tb,$(2),-f $(3))

# Whole-hierarchy BIST run: $(call sim_bist,FILE_LIST,START,PLUSARGS). START is x for a four-state run from
# unknown flops and memories, or 0, 1 or random:SEED for a two-state start of every flop and memory word of
# the design.
sim_bist = $(SIM) sim -f $(1) --top bist_hier_tb --threads $(SIM_THREADS) -nospecify \
  $(if $(filter-out x,$(2)),--two-state=$(2) --two-state-module wrw_top) $(3)

# Top-level testbench, one run for each line of plusargs in ROWS, on one build: $(call sim_bench,FILE_LIST,START,ROWS,OUT).
# START is x for a four-state start from unknown flops and memories, or random:SEED for a two-state start of
# every flop and memory word of wrw_top. Each run's output lands in OUT/rows/N, and OUT/records.txt holds its
# exit status. The bench draws from its own generator, which +seed seeds, so --seed is left alone.
BENCH_SIM_JOBS ?= 3
BENCH_SIM_TIMEOUT ?= 1800
sim_bench = rm -rf $(4); $(SIM) batch --plain -f $(1) --top wrw_tb --timescale 1ns/1ps -nospecify \
  $(if $(filter-out x,$(2)),--two-state=$(2) --two-state-module wrw_top) \
  -j $(BENCH_SIM_JOBS) --timeout $(BENCH_SIM_TIMEOUT) --lanes $(3) --out $(4)

# The same rows, each with a two-state start drawn from its own +seed, which takes a build for each row
sim_bench_seeded_rows = sed -E 's/\+seed=([0-9]+)/& --two-state=random:\1 --two-state-module wrw_top/' $(1) > $(2)
