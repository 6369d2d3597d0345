// Doorbell input register and the skid queue in front of the queue-table pipeline.
module wrw_lane_dbl_queue
  import wrw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  check_enable,
  input  logic                  open,

  // DOORBELL PORT
  input  logic                  dbl_valid,
  output logic                  dbl_ready,
  input  logic [QIDX_BITS-1:0]  dbl_qidx,
  input  logic [ADDR_BITS-1:0]  dbl_addr,
  input  logic [COUNT_BITS-1:0] dbl_count,

  // QUEUE HEAD
  output logic                  head_valid,
  output logic [QIDX_BITS-1:0]  head_qidx,
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic [COUNT_BITS-1:0] head_count,
  input  logic                  pop
);

  localparam int DEPTH = 4;

  // INPUT REGISTER
  logic                  in_valid;
  logic                  in_ready;       // dbl_ready during the cycle that in_valid was sampled
  logic [QIDX_BITS-1:0]  in_qidx;
  logic [ADDR_BITS-1:0]  in_addr;
  logic [COUNT_BITS-1:0] in_count;
  logic                  push;

  always_ff @(posedge clk) begin
    in_valid <= dbl_valid;
    in_qidx <= dbl_qidx;
    in_addr <= dbl_addr;
    in_count <= dbl_count;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= dbl_ready;

  assign push = in_valid && in_ready;

  // QUEUE
  logic [DEPTH-1:0][QIDX_BITS-1:0]  entry_qidx;
  logic [DEPTH-1:0][ADDR_BITS-1:0]  entry_addr;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [1:0]            write_slot;
  logic [1:0]            read_slot;
  logic [2:0]            count;

  // Each entry has its own gated clock, which runs only when the entry is written. The entries are packed
  // arrays, since an unpacked one written on several clocks is read as a memory with a write port a clock.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (push && write_slot == 2'(slot))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_qidx[slot] <= in_qidx;
      entry_addr[slot] <= in_addr;
      entry_count[slot] <= in_count;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end

  assign head_valid = count != '0;
  assign head_qidx = entry_qidx[read_slot];
  assign head_addr = entry_addr[read_slot];
  assign head_count = entry_count[read_slot];

  // READY
  // The sender may still deliver the doorbell in flight at the pins after ready falls,
  // so ready is kept for two free slots beyond the entries already known.
  always_ff @(posedge clk)
    if (!rst_n)
      dbl_ready <= 1'b0;
    else
      dbl_ready <= open && (count + 3'(push) <= 3'(DEPTH - 2));

  // CHECKS
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !push || count != 3'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !push || in_count != '0);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !pop || head_valid);

endmodule
