// Round-robin grant over the lanes' read requests, with a tag for each and the issue record to the reorder.
module wrw_req_arb
  import wrw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                check_enable,
  input  logic                                walker_open,

  // LANE REQUESTS
  input  logic [LANES-1:0]                    req_valid,
  output logic [LANES-1:0]                    req_ready,
  input  logic [LANES-1:0][ADDR_BITS-1:0]     req_addr,
  input  logic [LANES-1:0][QIDX_BITS-1:0]     req_qidx,
  input  logic [LANES-1:0][RIDX_BITS-1:0]     req_ridx,

  // TAGS
  input  logic                                tag_available,
  input  logic [TAG_BITS-1:0]                 next_tag,
  output logic                                grant,
  output logic [1:0]                          grant_lane,
  output logic [RIDX_BITS-1:0]                grant_ridx,

  // ISSUE RECORDS
  output logic                                iss_valid,
  output logic [TAG_BITS-1:0]                 iss_tag,
  output logic [QID_BITS-1:0]                 iss_qid,

  // READ REQUEST PORT
  output logic                                rreq_valid,
  input  logic                                rreq_ready,
  output logic [95:0]                         rreq_data,
  output logic                                rreq_sent       // a read transferred in the cycle before
);

  localparam int REQUEST_BITS = ADDR_BITS + QIDX_BITS + RIDX_BITS;
  localparam int RREQ_BITS = QID_BITS + TAG_BITS + ADDR_BITS;

  logic [LANES-1:0]                    head_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]  head;
  logic [LANES-1:0][ADDR_BITS-1:0]     head_addr;
  logic [LANES-1:0][QIDX_BITS-1:0]     head_qidx;
  logic [LANES-1:0][RIDX_BITS-1:0]     head_ridx;
  logic [LANES-1:0]                    pop;
  logic [1:0]                          last_lane;
  logic [1:0]                          candidate;
  logic [QID_BITS-1:0]                 grant_qid;
  logic                                stage_valid;
  logic [RREQ_BITS-1:0]                stage_data;
  logic                                output_ready;
  logic [RREQ_BITS-1:0]                output_data;

  // SPINE REGISTERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wrw_skid_buffer #(
      .WIDTH (REQUEST_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .check_enable (check_enable),
      .push      (req_valid[lane] && req_ready[lane]),
      .in_ready  (req_ready[lane]),
      .in_data   ({req_addr[lane], req_qidx[lane], req_ridx[lane]}),
      .out_valid (head_valid[lane]),
      .out_ready (pop[lane]),
      .out_data  (head[lane])
    );

    assign {head_addr[lane], head_qidx[lane], head_ridx[lane]} = head[lane];
    assign pop[lane] = grant && grant_lane == 2'(lane);
  end

  // ROUND ROBIN
  always_comb begin
    grant_lane = last_lane;
    candidate = last_lane;
    for (int step = LANES - 1; step >= 0; step--) begin
      candidate = last_lane + 2'(step) + 2'd1;
      if (head_valid[candidate])
        grant_lane = candidate;
    end
  end

  // The stage may take a grant while it is full if it empties into the output buffer in the same cycle.
  assign grant = walker_open && tag_available && (!stage_valid || output_ready) && |head_valid;
  assign grant_ridx = head_ridx[grant_lane];
  assign grant_qid = {head_qidx[grant_lane], grant_lane};

  always_ff @(posedge clk)
    if (!rst_n)
      last_lane <= 2'(LANES - 1);
    else if (grant)
      last_lane <= grant_lane;

  // ISSUE RECORD
  logic record_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      iss_valid <= 1'b0;
    else
      iss_valid <= grant;

  wrw_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .clk_gated   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    iss_tag <= next_tag;
    iss_qid <= grant_qid;
  end

  // OUTPUT STAGE
  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (grant)
      stage_valid <= 1'b1;
    else if (output_ready)
      stage_valid <= 1'b0;

  // The issue record goes to the reorder and the stage to the read request pins, so each has a gate of its own.
  logic stage_clk;

  wrw_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .clk_gated   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_data <= {grant_qid, next_tag, head_addr[grant_lane]};

  // WEST PINS
  wrw_skid_buffer #(
    .WIDTH (RREQ_BITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_enable (check_enable),
    .push      (stage_valid && output_ready),
    .in_ready  (output_ready),
    .in_data   (stage_data),
    .out_valid (rreq_valid),
    .out_ready (rreq_ready),
    .out_data  (output_data)
  );

  assign rreq_data = {13'd0, output_data, 6'd0};

  // TRANSFER REPORT
  always_ff @(posedge clk)
    if (!rst_n)
      rreq_sent <= 1'b0;
    else
      rreq_sent <= rreq_valid && rreq_ready;

endmodule
