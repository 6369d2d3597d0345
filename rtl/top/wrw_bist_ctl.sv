// Walker mode after reset and through a BIST run, with the clk side of the TAP crossings.
module wrw_bist_ctl
  import wrw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // START FROM THE TAP
  input  logic                   bist_request,        // tck domain
  output logic                   bist_acknowledge,

  // STATUS TO THE TAP
  output logic                   status_request,
  output logic [39:0]            status_held,
  input  logic                   status_acknowledge,  // tck domain

  // PARTITIONS
  input  logic [LANES-1:0]       lane_cleared,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][4:0]  lane_fail,
  input  logic                   reorder_done,
  input  logic [15:0]            reorder_fail,
  input  logic                   reorder_idle,
  output logic                   bist_run,

  // WALKER STATE
  input  logic                   dma_idle,
  input  logic                   tags_free,
  input  logic                   config_queued,
  input  logic                   cfg_idle,

  // MODE
  output logic                   walker_open,
  output logic                   cpl_accept,
  output logic [2:0]             status
);

  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_WAIT_IDLE,
    MODE_OPEN,
    MODE_DRAIN,
    MODE_RUN,
    MODE_DONE
  } mode_t;

  mode_t             mode;
  mode_t             mode_next;
  logic [LANES-1:0]  cleared_q;
  logic [LANES-1:0]  lane_done_q;
  logic [35:0]       fail_q;
  logic              reorder_done_q;
  logic              reorder_idle_q;
  logic              all_cleared;
  logic              request_seen;
  logic              armed;
  logic              start;
  logic              drained;
  logic [1:0]        drained_cycles;
  logic              status_returned;
  logic              status_dirty;
  logic [39:0]       status_now;
  logic              publish;

  // PARTITION OUTPUTS
  always_ff @(posedge clk) begin
    cleared_q <= lane_cleared;
    lane_done_q <= lane_done;
    fail_q <= {reorder_fail, lane_fail};
    reorder_done_q <= reorder_done;
    reorder_idle_q <= reorder_idle;
  end

  assign all_cleared = &cleared_q;

  // START CROSSING
  // Only a rise seen after the request was low since the reset starts a run, so a request caught by rst_n is lost.
  wrw_sync u_request_sync (
    .clk      (clk),
    .data_in  (bist_request),
    .data_out (request_seen)
  );

  assign bist_acknowledge = request_seen;

  always_ff @(posedge clk)
    if (!rst_n)
      armed <= 1'b0;
    else
      armed <= !request_seen;

  assign start = armed && request_seen;

  // DRAIN
  // The reorder's bist_idle comes two flops after a response handed to it, so the drain must hold for four cycles.
  assign drained = all_cleared && tags_free && reorder_idle_q && !config_queued && cfg_idle;

  always_ff @(posedge clk)
    if (!rst_n || mode != MODE_DRAIN || !drained)
      drained_cycles <= '0;
    else if (drained_cycles != 2'd3)
      drained_cycles <= drained_cycles + 1'b1;

  // MODE
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_CLEAR:
        if (start)
          mode_next = MODE_DRAIN;
        else if (all_cleared)
          mode_next = MODE_WAIT_IDLE;
      MODE_WAIT_IDLE:
        if (start)
          mode_next = MODE_DRAIN;
        else if (dma_idle)
          mode_next = MODE_OPEN;
      MODE_OPEN:
        if (start)
          mode_next = MODE_DRAIN;
      MODE_DRAIN:
        if (drained && drained_cycles == 2'd3)
          mode_next = MODE_RUN;
      MODE_RUN:
        if (&lane_done_q && reorder_done_q)
          mode_next = MODE_DONE;
      default:
        mode_next = mode;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      mode <= MODE_CLEAR;
      bist_run <= 1'b0;
    end else begin
      mode <= mode_next;
      bist_run <= mode == MODE_RUN || mode == MODE_DONE;
    end

  assign walker_open = mode == MODE_OPEN;
  assign cpl_accept = mode != MODE_RUN && mode != MODE_DONE;
  assign status = {mode == MODE_DRAIN || mode == MODE_RUN || mode == MODE_DONE, walker_open, all_cleared};

  // STATUS CROSSING
  // A new value is published only after the four-phase handshake has returned to idle, and on a change.
  assign status_now = {fail_q,
                       mode == MODE_DONE && fail_q == '0,
                       mode == MODE_DONE,
                       mode == MODE_RUN,
                       mode == MODE_DRAIN};

  wrw_sync u_status_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_returned)
  );

  assign publish = !status_request && !status_returned && (status_dirty || status_now != status_held);

  always_ff @(posedge clk)
    if (!rst_n) begin
      status_request <= 1'b0;
      status_dirty <= 1'b1;
    end else if (publish) begin
      status_request <= 1'b1;
      status_dirty <= 1'b0;
    end else if (status_returned) begin
      status_request <= 1'b0;
    end

  always_ff @(posedge clk)
    if (publish)
      status_held <= status_now;

endmodule
