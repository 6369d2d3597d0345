// Behavioural model of the 128x64 register file (one read port, one write port), with the pin names of its LEF.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        wclk
);

  logic [63:0] mem [0:128-1];
  string       path;
  logic        faulty;
  logic        aliased;

  initial path = $sformatf("%m");
  initial faulty = 1'b0;
  initial aliased = 1'b0;

  // A size cast keeps the bench's signed int signed, and 77 would become word -51, which a write drops.
  wire [6:0] alias_from_word = 7'(unsigned'(wrw_tb_faults::alias_from));
  wire [6:0] alias_to_word = 7'(unsigned'(wrw_tb_faults::alias_to));

  // FAULT INJECTION FROM THE BENCH
  always @(posedge rclk) begin
    if (wrw_tb_faults::fail_spec.len() != 0)
      faulty <= wrw_tb_faults::names(path);
    aliased <= wrw_tb_faults::alias_spec.len() != 0 && wrw_tb_faults::selects(wrw_tb_faults::alias_spec, path);
  end

  // READ PORT
  // A read of the word being written in the same cycle returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in] | {63'd0, faulty};

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (aliased && waddr_in == alias_from_word)
        mem[alias_to_word] <= (mem[alias_to_word] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
