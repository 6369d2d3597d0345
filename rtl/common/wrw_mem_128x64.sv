// Collar and read capture register around one 128x64 register file.
module wrw_mem_128x64 (
  input  logic        clk,
  input  logic        scan_en,       // opens the clock gates in shift
  input  logic        bist_sel,      // from a flop of the BIST engine
  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata          // word read two cycles earlier
);

  logic [63:0] rdata_out;

  // COLLAR
  logic        ren;
  logic        wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign ren = bist_sel ? bist_ren : func_ren;
  assign wen = bist_sel ? bist_wen : func_wen;
  assign raddr = bist_sel ? bist_raddr : func_raddr;
  assign waddr = bist_sel ? bist_waddr : func_waddr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;

  // CLOCK GATES
  // Each clock pin runs only in a cycle that accesses its port, BIST included.
  logic rclk;
  logic wclk;

  wrw_clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .clk_gated   (rclk)
  );

  wrw_clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .clk_gated   (wclk)
  );

  // Whole words only, so the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata_out),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (wdata),
    .wclk      (wclk)
  );

  // READ CAPTURE
  // The capture register loads only in the cycle after a read, from the read
  // strobe registered once, so that its D pin keeps the bare read data. The
  // read port holds its word between reads, so nothing else changes.
  logic read_q;
  logic capture_clk;

  always_ff @(posedge clk)
    read_q <= ren;

  wrw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    rdata <= rdata_out;

endmodule
