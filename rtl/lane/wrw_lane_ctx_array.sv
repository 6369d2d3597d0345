// Chase contexts, release routing and the choice of the next UNBIND.
module wrw_lane_ctx_array
  import wrw_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    check_enable,

  // LANE INPUTS
  input  logic [7:0]                              cfg_quantum,
  input  logic                                    rel_valid,
  input  logic [QIDX_BITS-1:0]                    rel_qidx,

  // SCHEDULER
  input  logic                                    waiting_any,
  input  logic                                    pick,
  input  logic [5:0]                              pick_context,
  output logic [CONTEXT_COUNT-1:0]                context_free,

  // QUEUE-TABLE PIPELINE
  input  logic                                    update_load,
  input  logic                                    update_vacate,
  input  logic [5:0]                              update_context,
  input  logic [QIDX_BITS-1:0]                    update_qidx,
  input  logic [ADDR_BITS-1:0]                    update_pointer,
  input  logic                                    update_pointer_valid,
  input  logic [COUNT_BITS-1:0]                   update_remaining,
  input  logic [5:0]                              pending_forward_context,
  input  logic [63:0]                             forward_hold,
  output logic [COUNT_BITS-1:0]                   pending_remaining,
  input  logic                                    forward_valid,
  input  logic [5:0]                              forward_context,
  input  logic [ADDR_BITS-1:0]                    forward_pointer,
  input  logic                                    forward_pointer_load,
  input  logic [COUNT_BITS-1:0]                   forward_remaining,
  input  logic [5:0]                              read_context,
  output logic [ADDR_BITS-1:0]                    read_pointer,
  output logic                                    read_pointer_valid,
  output logic [COUNT_BITS-1:0]                   read_remaining,
  output logic                                    unbind_valid,
  output logic [QIDX_BITS-1:0]                    unbind_qidx,
  output logic [5:0]                              unbind_context,
  input  logic                                    unbind_take,

  // HEADERS
  input  logic                                    header_valid,
  input  logic [5:0]                              header_context,
  input  logic                                    header_tail,
  input  logic [ADDR_BITS-1:0]                    header_next,

  // ISSUE
  input  logic [CONTEXT_COUNT-1:0]                grant,
  output logic [CONTEXT_COUNT-1:0]                eligible,
  output logic [CONTEXT_COUNT-1:0][ADDR_BITS-1:0] context_pointer,
  output logic [CONTEXT_COUNT-1:0][QIDX_BITS-1:0] context_qidx,
  output logic [CONTEXT_COUNT-1:0]                context_tail
);

  // INPUT REGISTERS
  logic [7:0]           cfg_quantum_q;
  logic                 rel_valid_q;
  logic [QIDX_BITS-1:0] rel_qidx_q;
  logic [7:0]           quantum_load;

  always_ff @(posedge clk) begin
    cfg_quantum_q <= cfg_quantum;
    rel_qidx_q <= rel_qidx;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      rel_valid_q <= 1'b0;
    else
      rel_valid_q <= rel_valid;

  assign quantum_load = (cfg_quantum_q == '0) ? 8'd1 : cfg_quantum_q;

  // CONTEXTS
  logic [CONTEXT_COUNT-1:0]                  ready;
  logic [CONTEXT_COUNT-1:0]                  unbind_request;
  logic [CONTEXT_COUNT-1:0]                  rel_hit;
  logic [CONTEXT_COUNT-1:0]                  pointer_valid;
  logic [CONTEXT_COUNT-1:0][COUNT_BITS-1:0]  remaining;

  for (genvar index = 0; index < CONTEXT_COUNT; index++) begin : g_context
    logic update_hit;
    logic forward_hit;

    assign update_hit = update_context == 6'(index);
    assign forward_hit = forward_valid && forward_context == 6'(index);

    wrw_lane_context u_context (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .check_enable         (check_enable),
      .quantum_load         (quantum_load),
      .waiting_any          (waiting_any),
      .pick                 (pick && pick_context == 6'(index)),
      .load                 (update_load && update_hit),
      .forward              (forward_hit),
      .vacate               (update_vacate && update_hit),
      .header               (header_valid && header_context == 6'(index)),
      .unbind_taken         (unbind_take && unbind_context == 6'(index)),
      .issue                (grant[index]),
      .rel_valid            (rel_valid_q),
      .rel_qidx             (rel_qidx_q),
      .update_qidx          (update_qidx),
      .update_pointer       (update_pointer),
      .update_pointer_valid (update_pointer_valid),
      .update_remaining     (update_remaining),
      .forward_pointer      (forward_pointer),
      .forward_pointer_load (forward_pointer_load),
      .forward_remaining    (forward_remaining),
      .header_tail          (header_tail),
      .header_next          (header_next),
      .free                 (context_free[index]),
      .ready                (ready[index]),
      .unbind_request       (unbind_request[index]),
      .rel_hit              (rel_hit[index]),
      .tail                 (context_tail[index]),
      .qidx                 (context_qidx[index]),
      .pointer              (context_pointer[index]),
      .pointer_valid        (pointer_valid[index]),
      .remaining            (remaining[index])
    );

    // A forwarded doorbell holds its context from the pipeline's read of remaining to the update.
    assign eligible[index] = ready[index] && !forward_hold[index];
  end

  // CONTEXT READS
  always_comb begin
    read_pointer = '0;
    read_pointer_valid = 1'b0;
    read_remaining = '0;
    pending_remaining = '0;
    for (int index = 0; index < CONTEXT_COUNT; index++) begin
      if (read_context == 6'(index)) begin
        read_pointer = read_pointer | context_pointer[index];
        read_pointer_valid = read_pointer_valid | pointer_valid[index];
        read_remaining = read_remaining | remaining[index];
      end
      if (pending_forward_context == 6'(index))
        pending_remaining = pending_remaining | remaining[index];
    end
  end

  // UNBIND CANDIDATE
  // The candidate is not offered in the cycle after a launch, whose request bit was still set.
  logic [CONTEXT_COUNT-1:0] unbind_first;
  logic [5:0]               unbind_index;
  logic                     unbind_any;
  logic [QIDX_BITS-1:0]     unbind_select;

  wrw_lane_pick_first #(.WIDTH(CONTEXT_COUNT), .INDEX_BITS(6)) u_unbind_first (
    .request (unbind_request),
    .grant   (unbind_first),
    .index   (unbind_index),
    .any     (unbind_any),
    .seen    ()
  );

  always_comb begin
    unbind_select = '0;
    for (int index = 0; index < CONTEXT_COUNT; index++)
      unbind_select = unbind_select | ({QIDX_BITS{unbind_first[index]}} & context_qidx[index]);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      unbind_valid <= 1'b0;
    else
      unbind_valid <= unbind_any && !unbind_take;

  always_ff @(posedge clk) begin
    unbind_context <= unbind_index;
    unbind_qidx <= unbind_select;
  end

  // CHECKS
  // Every release belongs to exactly one bound context.
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !rel_valid_q || (rel_hit != '0 && (rel_hit & (rel_hit - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) (grant & ~eligible) == '0);

endmodule
