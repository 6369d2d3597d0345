// Reset synchronizer: asserts at once, releases on the third clock edge.
module wrw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      rst_n_out <= stage2;
    end

endmodule
