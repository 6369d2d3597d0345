// Lane partition: queue tables, chase contexts and outstanding reads for 512 queues.
module wrw_lane
  import wrw_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // DOORBELLS
  input  logic                   dbl_valid,
  output logic                   dbl_ready,
  input  logic [QIDX_BITS-1:0]   dbl_qidx,
  input  logic [ADDR_BITS-1:0]   dbl_addr,
  input  logic [COUNT_BITS-1:0]  dbl_count,

  // NEXT POINTERS
  input  logic                   hdr_valid,
  input  logic [RIDX_BITS-1:0]   hdr_ridx,
  input  logic [ADDR_BITS-1:0]   hdr_next,

  // RELEASES
  input  logic                   rel_valid,
  input  logic [QIDX_BITS-1:0]   rel_qidx,

  // READ REQUESTS
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [QIDX_BITS-1:0]   req_qidx,
  output logic [RIDX_BITS-1:0]   req_ridx,

  // CONFIGURATION
  input  logic [7:0]             cfg_quantum,

  // BIST
  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [4:0]             bist_fail,
  output logic                   bist_cleared,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // RESET REGISTER
  logic rst_n_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // The units' assertions wait for the port's reset as well, because the register
  // has no reset of its own and holds any value before the first clock edge.
  logic check_enable;

  assign check_enable = rst_n && rst_n_q;

  // SIGNALS
  logic                                    hold;
  logic                                    pipe_idle;

  logic                                    db_valid;
  logic [QIDX_BITS-1:0]                    db_qidx;
  logic [ADDR_BITS-1:0]                    db_addr;
  logic [COUNT_BITS-1:0]                   db_count;
  logic                                    db_take;

  logic                                    bind_valid;
  logic [QIDX_BITS-1:0]                    bind_qidx;
  logic [5:0]                              bind_context;
  logic                                    bind_take;
  logic                                    unbind_valid;
  logic [QIDX_BITS-1:0]                    unbind_qidx;
  logic [5:0]                              unbind_context;
  logic                                    unbind_take;

  logic [5:0]                              read_context;
  logic [ADDR_BITS-1:0]                    read_pointer;
  logic                                    read_pointer_valid;
  logic [COUNT_BITS-1:0]                   read_remaining;

  logic [1:0]                              bank_ce;
  logic [1:0]                              bank_we;
  logic [1:0][7:0]                         bank_addr;
  logic [1:0][63:0]                        bank_ptr_wdata;
  logic [1:0][63:0]                        bank_state_wdata;
  logic [1:0][63:0]                        bank_ptr_rdata;
  logic [1:0][63:0]                        bank_state_rdata;

  logic                                    update_load;
  logic                                    update_vacate;
  logic [5:0]                              update_context;
  logic [QIDX_BITS-1:0]                    update_qidx;
  logic [ADDR_BITS-1:0]                    update_pointer;
  logic                                    update_pointer_valid;
  logic [COUNT_BITS-1:0]                   update_remaining;
  logic [5:0]                              pending_forward_context;
  logic [63:0]                             forward_hold;
  logic [COUNT_BITS-1:0]                   pending_remaining;
  logic                                    forward_valid;
  logic [5:0]                              forward_context;
  logic [ADDR_BITS-1:0]                    forward_pointer;
  logic                                    forward_pointer_load;
  logic [COUNT_BITS-1:0]                   forward_remaining;

  logic                                    wait_set;
  logic                                    wait_clear;
  logic [QIDX_BITS-1:0]                    wait_qidx;
  logic                                    waiting_any;
  logic                                    pick;
  logic [5:0]                              pick_context;
  logic [CONTEXT_COUNT-1:0]                context_free;

  logic [CONTEXT_COUNT-1:0]                grant;
  logic [CONTEXT_COUNT-1:0]                eligible;
  logic [CONTEXT_COUNT-1:0][ADDR_BITS-1:0] context_pointer;
  logic [CONTEXT_COUNT-1:0][QIDX_BITS-1:0] context_qidx;
  logic [CONTEXT_COUNT-1:0]                context_tail;

  logic                                    write_valid;
  logic [RIDX_BITS-1:0]                    write_ridx;
  logic [5:0]                              write_context;
  logic                                    write_tail;

  logic                                    apply_valid;
  logic [RIDX_BITS-1:0]                    apply_ridx;
  logic [5:0]                              apply_context;
  logic                                    apply_tail;
  logic [ADDR_BITS-1:0]                    apply_next;

  logic                                    bist_sel;
  logic                                    bist_ram_ce;
  logic                                    bist_ram_we;
  logic [7:0]                              bist_ram_addr;
  logic [63:0]                             bist_ram_wdata;
  logic                                    bist_ort_ren;
  logic                                    bist_ort_wen;
  logic [RIDX_BITS-1:0]                    bist_ort_addr;
  logic [63:0]                             bist_ort_wdata;
  logic [63:0]                             ort_rdata;

  // DOORBELLS
  wrw_lane_dbl_queue u_dbl_queue (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .check_enable (check_enable),
    .open         (bist_cleared && !hold),
    .dbl_valid    (dbl_valid),
    .dbl_ready    (dbl_ready),
    .dbl_qidx     (dbl_qidx),
    .dbl_addr     (dbl_addr),
    .dbl_count    (dbl_count),
    .head_valid   (db_valid),
    .head_qidx    (db_qidx),
    .head_addr    (db_addr),
    .head_count   (db_count),
    .pop          (db_take)
  );

  // QUEUE TABLES
  wrw_lane_qtab_pipe u_qtab_pipe (
    .clk                     (clk),
    .rst_n                   (rst_n_q),
    .scan_en                 (scan_en),
    .check_enable            (check_enable),
    .hold                    (hold),
    .db_valid                (db_valid),
    .db_qidx                 (db_qidx),
    .db_addr                 (db_addr),
    .db_count                (db_count),
    .db_take                 (db_take),
    .bind_valid              (bind_valid),
    .bind_qidx               (bind_qidx),
    .bind_context            (bind_context),
    .bind_take               (bind_take),
    .unbind_valid            (unbind_valid),
    .unbind_qidx             (unbind_qidx),
    .unbind_context          (unbind_context),
    .unbind_take             (unbind_take),
    .read_context            (read_context),
    .read_pointer            (read_pointer),
    .read_pointer_valid      (read_pointer_valid),
    .read_remaining          (read_remaining),
    .bank_ce                 (bank_ce),
    .bank_we                 (bank_we),
    .bank_addr               (bank_addr),
    .bank_ptr_wdata          (bank_ptr_wdata),
    .bank_state_wdata        (bank_state_wdata),
    .bank_ptr_rdata          (bank_ptr_rdata),
    .bank_state_rdata        (bank_state_rdata),
    .update_load             (update_load),
    .update_vacate           (update_vacate),
    .update_context          (update_context),
    .update_qidx             (update_qidx),
    .update_pointer          (update_pointer),
    .update_pointer_valid    (update_pointer_valid),
    .update_remaining        (update_remaining),
    .pending_forward_context (pending_forward_context),
    .forward_hold            (forward_hold),
    .pending_remaining       (pending_remaining),
    .forward_valid           (forward_valid),
    .forward_context         (forward_context),
    .forward_pointer         (forward_pointer),
    .forward_pointer_load    (forward_pointer_load),
    .forward_remaining       (forward_remaining),
    .wait_set                (wait_set),
    .wait_clear              (wait_clear),
    .wait_qidx               (wait_qidx),
    .idle                    (pipe_idle)
  );

  wrw_lane_qtab u_qtab (
    .clk              (clk),
    .scan_en          (scan_en),
    .bist_sel         (bist_sel),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_ptr_wdata   (bank_ptr_wdata),
    .bank_state_wdata (bank_state_wdata),
    .bank_ptr_rdata   (bank_ptr_rdata),
    .bank_state_rdata (bank_state_rdata),
    .bist_ce          (bist_ram_ce),
    .bist_we          (bist_ram_we),
    .bist_addr        (bist_ram_addr),
    .bist_wdata       (bist_ram_wdata)
  );

  // SCHEDULER
  wrw_lane_sched #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_sched (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .check_enable (check_enable),
    .wait_set     (wait_set),
    .wait_clear   (wait_clear),
    .wait_qidx    (wait_qidx),
    .context_free (context_free),
    .pick         (pick),
    .pick_context (pick_context),
    .bind_valid   (bind_valid),
    .bind_qidx    (bind_qidx),
    .bind_context (bind_context),
    .bind_take    (bind_take),
    .waiting_any  (waiting_any)
  );

  // CONTEXTS
  wrw_lane_ctx_array #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_ctx (
    .clk                     (clk),
    .rst_n                   (rst_n_q),
    .scan_en                 (scan_en),
    .check_enable            (check_enable),
    .cfg_quantum             (cfg_quantum),
    .rel_valid               (rel_valid),
    .rel_qidx                (rel_qidx),
    .waiting_any             (waiting_any),
    .pick                    (pick),
    .pick_context            (pick_context),
    .context_free            (context_free),
    .update_load             (update_load),
    .update_vacate           (update_vacate),
    .update_context          (update_context),
    .update_qidx             (update_qidx),
    .update_pointer          (update_pointer),
    .update_pointer_valid    (update_pointer_valid),
    .update_remaining        (update_remaining),
    .pending_forward_context (pending_forward_context),
    .forward_hold            (forward_hold),
    .pending_remaining       (pending_remaining),
    .forward_valid           (forward_valid),
    .forward_context         (forward_context),
    .forward_pointer         (forward_pointer),
    .forward_pointer_load    (forward_pointer_load),
    .forward_remaining       (forward_remaining),
    .read_context            (read_context),
    .read_pointer            (read_pointer),
    .read_pointer_valid      (read_pointer_valid),
    .read_remaining          (read_remaining),
    .unbind_valid            (unbind_valid),
    .unbind_qidx             (unbind_qidx),
    .unbind_context          (unbind_context),
    .unbind_take             (unbind_take),
    .header_valid            (apply_valid),
    .header_context          (apply_context),
    .header_tail             (apply_tail),
    .header_next             (apply_next),
    .grant                   (grant),
    .eligible                (eligible),
    .context_pointer         (context_pointer),
    .context_qidx            (context_qidx),
    .context_tail            (context_tail)
  );

  // ISSUE
  wrw_lane_issue #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_issue (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .check_enable    (check_enable),
    .hold            (hold),
    .eligible        (eligible),
    .context_pointer (context_pointer),
    .context_qidx    (context_qidx),
    .context_tail    (context_tail),
    .grant           (grant),
    .free_valid      (apply_valid),
    .free_ridx       (apply_ridx),
    .write_valid     (write_valid),
    .write_ridx      (write_ridx),
    .write_context   (write_context),
    .write_tail      (write_tail),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_qidx        (req_qidx),
    .req_ridx        (req_ridx)
  );

  // OUTSTANDING READS
  wrw_lane_ort u_ort (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ridx      (hdr_ridx),
    .hdr_next      (hdr_next),
    .write_valid   (write_valid),
    .write_ridx    (write_ridx),
    .write_context (write_context),
    .write_tail    (write_tail),
    .apply_valid   (apply_valid),
    .apply_ridx    (apply_ridx),
    .apply_context (apply_context),
    .apply_tail    (apply_tail),
    .apply_next    (apply_next),
    .bist_sel      (bist_sel),
    .bist_ren      (bist_ort_ren),
    .bist_wen      (bist_ort_wen),
    .bist_addr     (bist_ort_addr),
    .bist_wdata    (bist_ort_wdata),
    .rdata         (ort_rdata)
  );

  // BIST
  wrw_lane_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_mode    (test_mode),
    .bist_run     (bist_run),
    .pipe_idle    (pipe_idle),
    .hold         (hold),
    .bist_sel     (bist_sel),
    .ram_ce       (bist_ram_ce),
    .ram_we       (bist_ram_we),
    .ram_addr     (bist_ram_addr),
    .ram_wdata    (bist_ram_wdata),
    .ort_ren      (bist_ort_ren),
    .ort_wen      (bist_ort_wen),
    .ort_addr     (bist_ort_addr),
    .ort_wdata    (bist_ort_wdata),
    .ram_rdata    ({bank_state_rdata[1], bank_ptr_rdata[1], bank_state_rdata[0], bank_ptr_rdata[0]}),
    .ort_rdata    (ort_rdata),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_cleared (bist_cleared)
  );

  // SCAN
  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
