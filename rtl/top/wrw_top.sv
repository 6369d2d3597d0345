// Work-request walker: doorbells in, linked WQE reads out, WQEs to segmentation in issue order.
module wrw_top
  import wrw_pkg::*;
#(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic              clk,
  input  logic              rst_n,

  // DOORBELL AND CONFIGURATION CHANNEL
  input  logic              db_valid,
  output logic              db_ready,
  input  logic [127:0]      db_data,

  // COMPLETIONS
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [7:0]        cpl_tag,
  input  logic              cpl_beat,
  input  logic [255:0]      cpl_data,
  input  logic              cpl_idle,

  // READ REQUESTS
  output logic              rreq_valid,
  input  logic              rreq_ready,
  output logic [95:0]       rreq_data,

  // WQE PORT
  output logic              wqe_valid,
  input  logic              wqe_ready,
  output logic [255:0]      wqe_data,
  output logic [10:0]       wqe_qid,
  output logic              wqe_last,
  output logic              wqe_cfg,

  // TEST ACCESS PORT
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,

  // SCAN
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // RESET
  logic                                  synced_rst_n;
  logic                                  partition_rst_n;
  logic                                  unit_rst_n;

  // LANE CHANNELS
  logic [LANES-1:0]                      dbl_valid;
  logic [LANES-1:0]                      dbl_ready;
  logic [LANES-1:0][QIDX_BITS-1:0]       dbl_qidx;
  logic [LANES-1:0][ADDR_BITS-1:0]       dbl_addr;
  logic [LANES-1:0][COUNT_BITS-1:0]      dbl_count;
  logic [LANES-1:0]                      hdr_valid;
  logic [RIDX_BITS-1:0]                  hdr_ridx;
  logic [ADDR_BITS-1:0]                  hdr_next;
  logic [LANES-1:0]                      lane_rel_valid;
  logic [QIDX_BITS-1:0]                  lane_rel_qidx;
  logic [LANES-1:0]                      req_valid;
  logic [LANES-1:0]                      req_ready;
  logic [LANES-1:0][ADDR_BITS-1:0]       req_addr;
  logic [LANES-1:0][QIDX_BITS-1:0]       req_qidx;
  logic [LANES-1:0][RIDX_BITS-1:0]       req_ridx;
  logic [7:0]                            cfg_quantum;
  logic [LANES-1:0]                      lane_done;
  logic [LANES-1:0][4:0]                 lane_fail;
  logic [LANES-1:0]                      lane_cleared;

  // REORDER CHANNELS
  logic                                  beat_valid;
  logic [TAG_BITS-1:0]                   beat_tag;
  logic                                  beat_index;
  logic [255:0]                          beat_data;
  logic                                  iss_valid;
  logic [TAG_BITS-1:0]                   iss_tag;
  logic [QID_BITS-1:0]                   iss_qid;
  logic                                  rel_valid;
  logic [QID_BITS-1:0]                   rel_qid;
  logic                                  rel_free;
  logic                                  cfgrsp_valid;
  logic                                  cfgrsp_ready;
  logic [55:0]                           cfgrsp_data;
  logic                                  reorder_done;
  logic [15:0]                           reorder_fail;
  logic                                  reorder_idle;

  // TAGS
  logic                                  grant;
  logic [1:0]                            grant_lane;
  logic [RIDX_BITS-1:0]                  grant_ridx;
  logic                                  tag_available;
  logic [TAG_BITS-1:0]                   next_tag;
  logic                                  tags_free;
  logic                                  rreq_sent;
  logic [TAG_BITS-1:0]                   lookup_tag;
  logic [LANES-1:0]                      lookup_live;
  logic [RIDX_BITS-1:0]                  lookup_ridx;

  // CONFIGURATION
  logic                                  cfg_push;
  logic                                  cfg_ready;
  logic                                  cfg_write;
  logic [15:0]                           cfg_address;
  logic [7:0]                            cfg_tag;
  logic [31:0]                           cfg_wdata;
  logic [2:0]                            status;
  logic [31:0]                           dropped;
  logic [31:0]                           doorbells;
  logic [31:0]                           released;

  // MODE AND BIST
  logic                                  walker_open;
  logic                                  cpl_accept;
  logic                                  dma_idle;
  logic                                  config_queued;
  logic                                  cfg_idle;
  logic                                  bist_run;
  logic                                  bist_request;
  logic                                  bist_acknowledge;
  logic                                  status_request;
  logic [39:0]                           status_held;
  logic                                  status_acknowledge;

  // CORE RESET
  wrw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (synced_rst_n)
  );

  // The partitions take the synchronizer's last stage, which clears at once, so no partition sees an unknown
  // reset while rst_n is low. The top's own units take it one flop later, as each partition registers it once more.
  assign partition_rst_n = synced_rst_n;

  always_ff @(posedge clk)
    unit_rst_n <= partition_rst_n;

  // The units' assertions wait for the partitions' reset as well, because the
  // register has no reset of its own and holds any value before the first clock edge.
  logic check_enable;

  assign check_enable = partition_rst_n && unit_rst_n;

  // DOORBELLS AND CONFIGURATION
  wrw_db_in u_db_in (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .check_enable  (check_enable),
    .walker_open   (walker_open),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_data       (db_data),
    .dbl_valid     (dbl_valid),
    .dbl_ready     (dbl_ready),
    .dbl_qidx      (dbl_qidx),
    .dbl_addr      (dbl_addr),
    .dbl_count     (dbl_count),
    .cfg_push      (cfg_push),
    .cfg_ready     (cfg_ready),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_tag       (cfg_tag),
    .cfg_wdata     (cfg_wdata),
    .config_queued (config_queued),
    .doorbells     (doorbells)
  );

  wrw_cfg_dec u_cfg_dec (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .check_enable (check_enable),
    .cfg_push     (cfg_push),
    .cfg_ready    (cfg_ready),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_tag      (cfg_tag),
    .cfg_wdata    (cfg_wdata),
    .status       (status),
    .dropped      (dropped),
    .doorbells    (doorbells),
    .released     (released),
    .cfg_quantum  (cfg_quantum),
    .cfgrsp_valid (cfgrsp_valid),
    .cfgrsp_ready (cfgrsp_ready),
    .cfgrsp_data  (cfgrsp_data),
    .idle         (cfg_idle)
  );

  // READ REQUESTS
  wrw_req_arb u_req_arb (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .check_enable  (check_enable),
    .walker_open   (walker_open),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_qidx      (req_qidx),
    .req_ridx      (req_ridx),
    .tag_available (tag_available),
    .next_tag      (next_tag),
    .grant         (grant),
    .grant_lane    (grant_lane),
    .grant_ridx    (grant_ridx),
    .iss_valid     (iss_valid),
    .iss_tag       (iss_tag),
    .iss_qid       (iss_qid),
    .rreq_valid    (rreq_valid),
    .rreq_ready    (rreq_ready),
    .rreq_data     (rreq_data),
    .rreq_sent     (rreq_sent)
  );

  wrw_tag_pool u_tag_pool (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .check_enable  (check_enable),
    .grant         (grant),
    .grant_lane    (grant_lane),
    .grant_ridx    (grant_ridx),
    .tag_available (tag_available),
    .next_tag      (next_tag),
    .all_free      (tags_free),
    .tag_sent      (rreq_sent),
    .release_tag   (rel_free),
    .lookup_tag    (lookup_tag),
    .lookup_live   (lookup_live),
    .lookup_ridx   (lookup_ridx)
  );

  // COMPLETIONS
  wrw_cpl_in u_cpl_in (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .cpl_accept  (cpl_accept),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag),
    .cpl_beat    (cpl_beat),
    .cpl_data    (cpl_data),
    .cpl_idle    (cpl_idle),
    .lookup_tag  (lookup_tag),
    .lookup_live (lookup_live),
    .lookup_ridx (lookup_ridx),
    .beat_valid  (beat_valid),
    .beat_tag    (beat_tag),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .hdr_valid   (hdr_valid),
    .hdr_ridx    (hdr_ridx),
    .hdr_next    (hdr_next),
    .dma_idle    (dma_idle),
    .dropped     (dropped)
  );

  // RELEASES
  wrw_rel_route u_rel_route (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_qid        (rel_qid),
    .lane_rel_valid (lane_rel_valid),
    .lane_rel_qidx  (lane_rel_qidx),
    .released       (released)
  );

  // MODE AND BIST
  wrw_bist_ctl u_bist_ctl (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge),
    .lane_cleared       (lane_cleared),
    .lane_done          (lane_done),
    .lane_fail          (lane_fail),
    .reorder_done       (reorder_done),
    .reorder_fail       (reorder_fail),
    .reorder_idle       (reorder_idle),
    .bist_run           (bist_run),
    .dma_idle           (dma_idle),
    .tags_free          (tags_free),
    .config_queued      (config_queued),
    .cfg_idle           (cfg_idle),
    .walker_open        (walker_open),
    .cpl_accept         (cpl_accept),
    .status             (status)
  );

  wrw_tap #(
    .MANUFACTURER (MANUFACTURER)
  ) u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge)
  );

  // LANES
  wrw_lane u_lane0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .dbl_valid    (dbl_valid[0]),
    .dbl_ready    (dbl_ready[0]),
    .dbl_qidx     (dbl_qidx[0]),
    .dbl_addr     (dbl_addr[0]),
    .dbl_count    (dbl_count[0]),
    .hdr_valid    (hdr_valid[0]),
    .hdr_ridx     (hdr_ridx),
    .hdr_next     (hdr_next),
    .rel_valid    (lane_rel_valid[0]),
    .rel_qidx     (lane_rel_qidx),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[0]),
    .req_addr     (req_addr[0]),
    .req_qidx     (req_qidx[0]),
    .req_ridx     (req_ridx[0]),
    .cfg_quantum  (cfg_quantum),
    .bist_run     (bist_run),
    .bist_done    (lane_done[0]),
    .bist_fail    (lane_fail[0]),
    .bist_cleared (lane_cleared[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANE_CHAINS*0 +: LANE_CHAINS]),
    .scan_out     (scan_out[LANE_CHAINS*0 +: LANE_CHAINS])
  );

  wrw_lane u_lane1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .dbl_valid    (dbl_valid[1]),
    .dbl_ready    (dbl_ready[1]),
    .dbl_qidx     (dbl_qidx[1]),
    .dbl_addr     (dbl_addr[1]),
    .dbl_count    (dbl_count[1]),
    .hdr_valid    (hdr_valid[1]),
    .hdr_ridx     (hdr_ridx),
    .hdr_next     (hdr_next),
    .rel_valid    (lane_rel_valid[1]),
    .rel_qidx     (lane_rel_qidx),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[1]),
    .req_addr     (req_addr[1]),
    .req_qidx     (req_qidx[1]),
    .req_ridx     (req_ridx[1]),
    .cfg_quantum  (cfg_quantum),
    .bist_run     (bist_run),
    .bist_done    (lane_done[1]),
    .bist_fail    (lane_fail[1]),
    .bist_cleared (lane_cleared[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out     (scan_out[LANE_CHAINS*1 +: LANE_CHAINS])
  );

  wrw_lane u_lane2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .dbl_valid    (dbl_valid[2]),
    .dbl_ready    (dbl_ready[2]),
    .dbl_qidx     (dbl_qidx[2]),
    .dbl_addr     (dbl_addr[2]),
    .dbl_count    (dbl_count[2]),
    .hdr_valid    (hdr_valid[2]),
    .hdr_ridx     (hdr_ridx),
    .hdr_next     (hdr_next),
    .rel_valid    (lane_rel_valid[2]),
    .rel_qidx     (lane_rel_qidx),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[2]),
    .req_addr     (req_addr[2]),
    .req_qidx     (req_qidx[2]),
    .req_ridx     (req_ridx[2]),
    .cfg_quantum  (cfg_quantum),
    .bist_run     (bist_run),
    .bist_done    (lane_done[2]),
    .bist_fail    (lane_fail[2]),
    .bist_cleared (lane_cleared[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out     (scan_out[LANE_CHAINS*2 +: LANE_CHAINS])
  );

  wrw_lane u_lane3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .dbl_valid    (dbl_valid[3]),
    .dbl_ready    (dbl_ready[3]),
    .dbl_qidx     (dbl_qidx[3]),
    .dbl_addr     (dbl_addr[3]),
    .dbl_count    (dbl_count[3]),
    .hdr_valid    (hdr_valid[3]),
    .hdr_ridx     (hdr_ridx),
    .hdr_next     (hdr_next),
    .rel_valid    (lane_rel_valid[3]),
    .rel_qidx     (lane_rel_qidx),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[3]),
    .req_addr     (req_addr[3]),
    .req_qidx     (req_qidx[3]),
    .req_ridx     (req_ridx[3]),
    .cfg_quantum  (cfg_quantum),
    .bist_run     (bist_run),
    .bist_done    (lane_done[3]),
    .bist_fail    (lane_fail[3]),
    .bist_cleared (lane_cleared[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out     (scan_out[LANE_CHAINS*3 +: LANE_CHAINS])
  );

  // REORDER
  wrw_reorder u_reorder (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .cpl_valid    (beat_valid),
    .cpl_tag      (beat_tag),
    .cpl_beat     (beat_index),
    .cpl_data     (beat_data),
    .iss_valid    (iss_valid),
    .iss_tag      (iss_tag),
    .iss_qid      (iss_qid),
    .rel_valid    (rel_valid),
    .rel_qid      (rel_qid),
    .rel_free     (rel_free),
    .cfgrsp_valid (cfgrsp_valid),
    .cfgrsp_ready (cfgrsp_ready),
    .cfgrsp_data  (cfgrsp_data),
    .wqe_valid    (wqe_valid),
    .wqe_ready    (wqe_ready),
    .wqe_data     (wqe_data),
    .wqe_qid      (wqe_qid),
    .wqe_last     (wqe_last),
    .wqe_cfg      (wqe_cfg),
    .bist_run     (bist_run),
    .bist_done    (reorder_done),
    .bist_fail    (reorder_fail),
    .bist_idle    (reorder_idle),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANES*LANE_CHAINS +: REORDER_CHAINS]),
    .scan_out     (scan_out[LANES*LANE_CHAINS +: REORDER_CHAINS])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
