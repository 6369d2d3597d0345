// Behavioural model of the 64x64 register file (one read port, one write port), with the pin names of its LEF.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        wclk
);

  logic [63:0] mem [0:64-1];
  string       path;
  logic        faulty;

  initial path = $sformatf("%m");
  initial faulty = 1'b0;

  // FAULT INJECTION FROM THE BENCH
  always @(posedge rclk)
    if (wrw_tb_faults::fail_spec.len() != 0)
      faulty <= wrw_tb_faults::names(path);

  // READ PORT
  // A read of the word being written in the same cycle returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in] | {63'd0, faulty};

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
