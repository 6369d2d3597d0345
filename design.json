{
  "top": "wrw_top",
  "files": [
    "rtl/common/wrw_pkg.sv",
    "rtl/common/wrw_clock_gate.sv",
    "rtl/common/wrw_mem_128x64.sv",
    "rtl/common/wrw_mem_256x64.sv",
    "rtl/common/wrw_mem_64x64.sv",
    "rtl/common/wrw_reset_sync.sv",
    "rtl/common/wrw_sync.sv",
    "rtl/lane/wrw_lane.sv",
    "rtl/lane/wrw_lane_bist.sv",
    "rtl/lane/wrw_lane_context.sv",
    "rtl/lane/wrw_lane_ctx_array.sv",
    "rtl/lane/wrw_lane_dbl_queue.sv",
    "rtl/lane/wrw_lane_issue.sv",
    "rtl/lane/wrw_lane_ort.sv",
    "rtl/lane/wrw_lane_pick_first.sv",
    "rtl/lane/wrw_lane_qtab.sv",
    "rtl/lane/wrw_lane_qtab_pipe.sv",
    "rtl/lane/wrw_lane_sched.sv",
    "rtl/reorder/wrw_reorder.sv",
    "rtl/reorder/wrw_reorder_bist.sv",
    "rtl/top/wrw_bist_ctl.sv",
    "rtl/top/wrw_cfg_dec.sv",
    "rtl/top/wrw_cpl_in.sv",
    "rtl/top/wrw_db_in.sv",
    "rtl/top/wrw_rel_route.sv",
    "rtl/top/wrw_req_arb.sv",
    "rtl/top/wrw_skid_buffer.sv",
    "rtl/top/wrw_tag_pool.sv",
    "rtl/top/wrw_tap.sv",
    "rtl/top/wrw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low"}],
  "bench": {
    "top": "wrw_tb",
    "files": [
      "tb/wrw_tb_faults.sv",
      "tb/wrw_ref_pkg.sv",
      "tb/wrw_tb_pkg.sv",
      "tb/wrw_tb_tap.sv",
      "tb/wrw_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=chase",
      "+test=bist",
      "+test=bist_fail",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=review +seed=6",
      "+test=bist_traffic",
      "+test=quantum",
      "+test=late_completion"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wrw_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "wrw_lane", "wrw_reorder"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/wrw_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
