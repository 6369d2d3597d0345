// Collar and read capture register around one 256x64 single-port memory.
module wrw_mem_256x64 (
  input  logic        clk,
  input  logic        scan_en,       // opens the clock gates in shift
  input  logic        bist_sel,      // from a flop of the BIST engine
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata          // word read two cycles earlier
);

  logic [63:0] rd_out;

  // COLLAR
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;

  assign ce = bist_sel ? bist_ce : func_ce;
  assign we = bist_sel ? bist_we : func_we;
  assign addr = bist_sel ? bist_addr : func_addr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;

  // CLOCK GATE
  // The clock pin runs only in a cycle that accesses the memory, BIST included.
  logic macro_clk;

  wrw_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .clk_gated   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // READ CAPTURE
  // The capture register loads only in the cycle after an access, from the
  // strobe registered once, so that its D pin keeps the bare read data. A write
  // cycle also drives the old word out, so every access counts as a read.
  logic read_q;
  logic capture_clk;

  always_ff @(posedge clk)
    read_q <= ce;

  wrw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    rdata <= rd_out;

endmodule
