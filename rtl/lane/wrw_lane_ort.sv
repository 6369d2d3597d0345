// Outstanding-read table: context and tail flag of each read in flight.
module wrw_lane_ort
  import wrw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HEADER PORT
  input  logic                 hdr_valid,
  input  logic [RIDX_BITS-1:0] hdr_ridx,
  input  logic [ADDR_BITS-1:0] hdr_next,

  // ISSUE
  input  logic                 write_valid,
  input  logic [RIDX_BITS-1:0] write_ridx,
  input  logic [5:0]           write_context,
  input  logic                 write_tail,

  // HEADER APPLY
  output logic                 apply_valid,
  output logic [RIDX_BITS-1:0] apply_ridx,
  output logic [5:0]           apply_context,
  output logic                 apply_tail,
  output logic [ADDR_BITS-1:0] apply_next,

  // BIST
  input  logic                 bist_sel,
  input  logic                 bist_ren,
  input  logic                 bist_wen,
  input  logic [RIDX_BITS-1:0] bist_addr,
  input  logic [63:0]          bist_wdata,
  output logic [63:0]          rdata
);

  // INPUT REGISTERS
  // The header registers drive the table's read port directly.
  logic                 hdr_valid_q;
  logic [RIDX_BITS-1:0] hdr_ridx_q;
  logic [ADDR_BITS-1:0] hdr_next_q;

  always_ff @(posedge clk)
    if (!rst_n)
      hdr_valid_q <= 1'b0;
    else
      hdr_valid_q <= hdr_valid;

  always_ff @(posedge clk) begin
    hdr_ridx_q <= hdr_ridx;
    hdr_next_q <= hdr_next;
  end

  // WRITE REGISTERS
  logic                 write_valid_q;
  logic [RIDX_BITS-1:0] write_ridx_q;
  logic [6:0]           write_word;

  always_ff @(posedge clk)
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= write_valid;

  // Entry: context [5:0], tail [6].
  logic write_clk;

  wrw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (!rst_n || write_valid),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_ridx_q <= write_ridx;
    write_word <= {write_tail, write_context};
  end

  // TABLE
  wrw_mem_64x64 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .func_ren   (hdr_valid_q),
    .func_raddr (hdr_ridx_q),
    .func_wen   (write_valid_q),
    .func_waddr (write_ridx_q),
    .func_wdata ({57'd0, write_word}),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata)
  );

  // HEADER PIPELINE
  logic                 read_valid;
  logic [RIDX_BITS-1:0] read_ridx;
  logic [ADDR_BITS-1:0] read_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      read_valid <= hdr_valid_q;
      apply_valid <= read_valid;
    end

  // Each stage's index and next pointer load only behind a valid header.
  logic read_clk;
  logic apply_clk;

  wrw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || hdr_valid_q),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  wrw_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (!rst_n || read_valid),
    .test_enable (scan_en),
    .clk_gated   (apply_clk)
  );

  always_ff @(posedge read_clk) begin
    read_ridx <= hdr_ridx_q;
    read_next <= hdr_next_q;
  end

  always_ff @(posedge apply_clk) begin
    apply_ridx <= read_ridx;
    apply_next <= read_next;
  end

  assign apply_context = rdata[5:0];
  assign apply_tail = rdata[6];

endmodule
