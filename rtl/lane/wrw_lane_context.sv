// One chase context: its queue, the address of its next WQE and its issue limits.
module wrw_lane_context
  import wrw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  check_enable,
  input  logic [7:0]            quantum_load,
  input  logic                  waiting_any,

  // EVENTS
  input  logic                  pick,          // reserved for a BIND
  input  logic                  load,          // BIND succeeded
  input  logic                  forward,       // DOORBELL of the bound queue
  input  logic                  vacate,        // BIND aborted or UNBIND done
  input  logic                  header,
  input  logic                  unbind_taken,
  input  logic                  issue,
  input  logic                  rel_valid,
  input  logic [QIDX_BITS-1:0]  rel_qidx,

  // UPDATE DATA
  input  logic [QIDX_BITS-1:0]  update_qidx,
  input  logic [ADDR_BITS-1:0]  update_pointer,
  input  logic                  update_pointer_valid,
  input  logic [COUNT_BITS-1:0] update_remaining,
  input  logic [ADDR_BITS-1:0]  forward_pointer,
  input  logic                  forward_pointer_load,
  input  logic [COUNT_BITS-1:0] forward_remaining,
  input  logic                  header_tail,
  input  logic [ADDR_BITS-1:0]  header_next,

  // STATE
  output logic                  free,
  output logic                  ready,         // may issue, apart from a pending forward
  output logic                  unbind_request,
  output logic                  rel_hit,
  output logic                  tail,
  output logic [QIDX_BITS-1:0]  qidx,
  output logic [ADDR_BITS-1:0]  pointer,
  output logic                  pointer_valid,
  output logic [COUNT_BITS-1:0] remaining
);

  typedef enum logic [1:0] {
    FREE,
    BINDING,
    BOUND,
    UNBINDING
  } state_t;

  state_t      state;
  logic        queued;         // UNBIND not yet launched
  logic [2:0]  ahead;          // reads issued and not yet released, 0 to 4
  logic        outstanding;
  logic [7:0]  quantum;

  // CONDITIONS
  logic bound;
  logic empty;
  logic spent;
  logic unbind;
  logic reload;
  logic chain;

  assign bound = state == BOUND;
  assign empty = remaining == '0;
  assign spent = quantum == '0;
  assign tail = remaining == COUNT_BITS'(1);
  assign rel_hit = rel_valid && bound && qidx == rel_qidx;
  assign unbind = bound && !outstanding && ahead == '0 && (empty || spent && waiting_any);
  assign reload = bound && !empty && spent && !waiting_any;
  assign chain = header && !header_tail;

  assign free = state == FREE;
  assign unbind_request = state == UNBINDING && queued;

  // NEXT STATE WITHOUT ISSUE
  // An issue never meets a load, forward or header on the same context, so these stay apart.
  state_t                state_base;
  logic [COUNT_BITS-1:0] remaining_base;
  logic                  pointer_valid_base;
  logic                  outstanding_base;
  logic [2:0]            ahead_base;
  logic [7:0]            quantum_base;

  always_comb begin
    state_base = state;
    case (state)
      FREE:
        if (pick)
          state_base = BINDING;
      BINDING:
        if (load)
          state_base = BOUND;
        else if (vacate)
          state_base = FREE;
      BOUND:
        if (unbind)
          state_base = UNBINDING;
      UNBINDING:
        if (vacate)
          state_base = FREE;
    endcase
  end

  always_comb begin
    remaining_base = remaining;
    if (load)
      remaining_base = update_remaining;
    else if (forward)
      remaining_base = forward_remaining;
  end

  assign pointer_valid_base = load ? update_pointer_valid
                                   : pointer_valid || (forward && forward_pointer_load) || chain;
  assign outstanding_base = outstanding && !load && !header;
  assign ahead_base = load ? 3'd0 : ahead - 3'(rel_hit);
  assign quantum_base = (load || reload) ? quantum_load : quantum;

  // CONTROL
  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= FREE;
      queued <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_base;
      queued <= unbind || (queued && !unbind_taken);
      ready <= !issue && state_base == BOUND && remaining_base != '0 && pointer_valid_base
            && !outstanding_base && ahead_base < 3'd4 && quantum_base != '0;
    end

  // QUEUE AND POINTER CLOCK GATE
  // Queue index and pointer change only on a BIND, a forwarded doorbell or a
  // header, so they share one gated clock and the pointer loads without a hold path.
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = load || (forward && forward_pointer_load) || chain;

  wrw_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || pointer_load),
    .test_enable (scan_en),
    .clk_gated   (pointer_clk)
  );

  always_ff @(posedge pointer_clk)
    if (load)
      qidx <= update_qidx;

  // A tail read clears pointer_valid, and its header leaves the pointer to a doorbell that came meanwhile.
  always_ff @(posedge pointer_clk)
    if (load)
      pointer <= update_pointer;
    else if (forward && forward_pointer_load)
      pointer <= forward_pointer;
    else
      pointer <= header_next;

  // DATAPATH
  always_ff @(posedge clk) begin
    pointer_valid <= issue ? pointer_valid && !tail : pointer_valid_base;
    remaining <= issue ? remaining - COUNT_BITS'(1) : remaining_base;
    outstanding <= issue || outstanding_base;
    ahead <= ahead_base + 3'(issue);
    quantum <= issue ? quantum - 8'd1 : quantum_base;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !pick || state == FREE);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !load || state == BINDING);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !vacate || state == BINDING || state == UNBINDING);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !forward || state == BOUND || state == UNBINDING);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !rel_hit || ahead != '0);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !header || (bound && outstanding));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !issue || (ready && !forward && !header && !load));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    ready == (bound && !empty && pointer_valid && !outstanding && ahead < 3'd4 && !spent));

endmodule
