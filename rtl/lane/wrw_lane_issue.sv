// Round-robin issue of WQE reads, with the read-index free list and the request buffer.
module wrw_lane_issue
  import wrw_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    check_enable,
  input  logic                                    hold,

  // CONTEXTS
  input  logic [CONTEXT_COUNT-1:0]                eligible,
  input  logic [CONTEXT_COUNT-1:0][ADDR_BITS-1:0] context_pointer,
  input  logic [CONTEXT_COUNT-1:0][QIDX_BITS-1:0] context_qidx,
  input  logic [CONTEXT_COUNT-1:0]                context_tail,
  output logic [CONTEXT_COUNT-1:0]                grant,

  // OUTSTANDING-READ TABLE
  input  logic                                    free_valid,
  input  logic [RIDX_BITS-1:0]                    free_ridx,
  output logic                                    write_valid,
  output logic [RIDX_BITS-1:0]                    write_ridx,
  output logic [5:0]                              write_context,
  output logic                                    write_tail,

  // READ REQUESTS
  output logic                                    req_valid,
  input  logic                                    req_ready,
  output logic [ADDR_BITS-1:0]                    req_addr,
  output logic [QIDX_BITS-1:0]                    req_qidx,
  output logic [RIDX_BITS-1:0]                    req_ridx
);

  // FREE LIST
  // One free read index is held ready, so an issue never waits for the search.
  logic [ORT_ENTRIES-1:0] free_map;
  logic                   spare_valid;
  logic [RIDX_BITS-1:0]   spare_ridx;
  logic [ORT_ENTRIES-1:0] free_first;
  logic [RIDX_BITS-1:0]   free_index;
  logic                   free_any;
  logic                   refill;
  logic                   issue;

  wrw_lane_pick_first #(.WIDTH(ORT_ENTRIES), .INDEX_BITS(RIDX_BITS)) u_free_first (
    .request (free_map),
    .grant   (free_first),
    .index   (free_index),
    .any     (free_any),
    .seen    ()
  );

  assign refill = issue || !spare_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~(refill ? free_first : '0))
                | (free_valid ? ORT_ENTRIES'(1) << free_ridx : '0);
      if (refill)
        spare_valid <= free_any;
    end

  always_ff @(posedge clk)
    if (refill)
      spare_ridx <= free_index;

  // ARBITER
  logic                     skid_valid;
  logic                     go;
  logic [CONTEXT_COUNT-1:0] request;
  logic [CONTEXT_COUNT-1:0] upper_mask;
  logic [CONTEXT_COUNT-1:0] upper_grant;
  logic [5:0]               upper_index;
  logic                     upper_any;
  logic [CONTEXT_COUNT-1:0] upper_seen;
  logic [CONTEXT_COUNT-1:0] lower_grant;
  logic [5:0]               lower_index;
  logic [CONTEXT_COUNT-1:0] lower_seen;
  logic [5:0]               grant_index;

  assign go = spare_valid && !skid_valid && !hold;
  assign request = go ? eligible : '0;
  assign issue = request != '0;

  wrw_lane_pick_first #(.WIDTH(CONTEXT_COUNT), .INDEX_BITS(6)) u_upper (
    .request (request & upper_mask),
    .grant   (upper_grant),
    .index   (upper_index),
    .any     (upper_any),
    .seen    (upper_seen)
  );

  wrw_lane_pick_first #(.WIDTH(CONTEXT_COUNT), .INDEX_BITS(6)) u_lower (
    .request (request),
    .grant   (lower_grant),
    .index   (lower_index),
    .any     (),
    .seen    (lower_seen)
  );

  assign grant = upper_any ? upper_grant : lower_grant;
  assign grant_index = upper_any ? upper_index : lower_index;

  // The mask of contexts above the latest grant is kept in flops, off the select path.
  // The prefix OR of the chosen request vector is set from the grant upward.
  always_ff @(posedge clk)
    if (!rst_n)
      upper_mask <= '0;
    else if (issue)
      upper_mask <= (upper_any ? upper_seen : lower_seen) << 1;

  // SELECT
  logic [ADDR_BITS-1:0] issue_addr;
  logic [QIDX_BITS-1:0] issue_qidx;
  logic                 issue_tail;

  always_comb begin
    issue_addr = '0;
    issue_qidx = '0;
    issue_tail = 1'b0;
    for (int index = 0; index < CONTEXT_COUNT; index++) begin
      issue_addr = issue_addr | ({ADDR_BITS{grant[index]}} & context_pointer[index]);
      issue_qidx = issue_qidx | ({QIDX_BITS{grant[index]}} & context_qidx[index]);
      issue_tail = issue_tail | (grant[index] & context_tail[index]);
    end
  end

  assign write_valid = issue;
  assign write_ridx = spare_ridx;
  assign write_context = grant_index;
  assign write_tail = issue_tail;

  // REQUEST BUFFER
  // req_ready only loads the output register, and a new request waits while the skid entry is full.
  logic                 load_output;
  logic [ADDR_BITS-1:0] skid_addr;
  logic [QIDX_BITS-1:0] skid_qidx;
  logic [RIDX_BITS-1:0] skid_ridx;

  assign load_output = !req_valid || req_ready;

  always_ff @(posedge clk)
    if (!rst_n) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      req_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (load_output) begin
      if (skid_valid) begin
        req_addr <= skid_addr;
        req_qidx <= skid_qidx;
        req_ridx <= skid_ridx;
      end else begin
        req_addr <= issue_addr;
        req_qidx <= issue_qidx;
        req_ridx <= spare_ridx;
      end
    end

  always_ff @(posedge clk)
    if (!load_output && issue) begin
      skid_addr <= issue_addr;
      skid_qidx <= issue_qidx;
      skid_ridx <= spare_ridx;
    end

  // CHECKS
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !free_valid || (!free_map[free_ridx] && !(spare_valid && spare_ridx == free_ridx)));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !issue || !skid_valid);

endmodule
