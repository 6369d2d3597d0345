// Collar and read capture register around one 256x64 single-port memory.
module wrw_mem_256x64 (
  input  logic        clk,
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

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // READ CAPTURE
  always_ff @(posedge clk)
    rdata <= rd_out;

endmodule
