# The lane scheduler against release 1.3's: the same registers, inputs and outputs, proved equal by
# induction over the whole state. SCHED_FILE names the scheduler under test, so that the fault case can
# give a broken copy. equiv_status -assert stops the run with an error unless every output and register
# input is proved.
yosys read_slang --ignore-assertions rtl/common/wrw_pkg.sv rtl/lane/wrw_lane_pick_first.sv \
  tests/equiv/wrw_lane_sched_1_3.sv $::env(SCHED_FILE) --top wrw_lane_sched_1_3 --top wrw_lane_sched
yosys proc
yosys flatten wrw_lane_sched_1_3 wrw_lane_sched
yosys opt_clean
yosys equiv_make wrw_lane_sched_1_3 wrw_lane_sched equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
