// Two-entry buffer whose output ready drives only load enables.
module wrw_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,

  // INPUT SIDE
  input  logic             push,
  output logic             in_ready,       // spare entry free
  input  logic [WIDTH-1:0] in_data,

  // OUTPUT SIDE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             load;
  logic [WIDTH-1:0] spare_data;

  assign load = out_ready || !out_valid;

  // CONTROL
  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      if (load)
        out_valid <= push || !in_ready;
      in_ready <= load || (in_ready && !push);
    end

  // DATA
  always_ff @(posedge clk) begin
    if (load)
      out_data <= in_ready ? in_data : spare_data;
    if (in_ready)
      spare_data <= in_data;
  end

  // CHECKS
  always_ff @(posedge clk)
    if (check_enable)
      assert (in_ready || !push);

endmodule
