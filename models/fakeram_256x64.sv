// Behavioural model of the 256x64 single-port memory, with the pin names of its LEF.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  string       path;
  logic        faulty;

  initial path = $sformatf("%m");
  initial faulty = 1'b0;

  // FAULT INJECTION FROM THE BENCH
  always @(posedge clk)
    if (wrw_tb_faults::fail_spec.len() != 0)
      faulty <= wrw_tb_faults::names(path);

  // ACCESS
  // A write cycle returns the old word, as the macro's Liberty has no write-through arc.
  always @(posedge clk)
    if (ce_in) begin
      rd_out <= mem[addr_in] | {63'd0, faulty};
      if (we_in)
        mem[addr_in] <= wd_in;
    end

endmodule
