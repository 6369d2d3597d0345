// Queue tables of one lane: pointer and state words of both banks.
module wrw_lane_qtab (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             bist_sel,

  // FUNCTIONAL PORTS
  input  logic [1:0]       bank_ce,
  input  logic [1:0]       bank_we,
  input  logic [1:0][7:0]  bank_addr,
  input  logic [1:0][63:0] bank_ptr_wdata,
  input  logic [1:0][63:0] bank_state_wdata,
  output logic [1:0][63:0] bank_ptr_rdata,
  output logic [1:0][63:0] bank_state_rdata,

  // BIST PORT
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata
);

  wrw_mem_256x64 u_bank0_ptr (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[0]),
    .func_we    (bank_we[0]),
    .func_addr  (bank_addr[0]),
    .func_wdata (bank_ptr_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bank_ptr_rdata[0])
  );

  wrw_mem_256x64 u_bank0_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[0]),
    .func_we    (bank_we[0]),
    .func_addr  (bank_addr[0]),
    .func_wdata (bank_state_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bank_state_rdata[0])
  );

  wrw_mem_256x64 u_bank1_ptr (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[1]),
    .func_we    (bank_we[1]),
    .func_addr  (bank_addr[1]),
    .func_wdata (bank_ptr_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bank_ptr_rdata[1])
  );

  wrw_mem_256x64 u_bank1_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[1]),
    .func_we    (bank_we[1]),
    .func_addr  (bank_addr[1]),
    .func_wdata (bank_state_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bank_state_rdata[1])
  );

endmodule
