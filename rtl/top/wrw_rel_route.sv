// Releases from the reorder to the lane of their queue, counted in RELEASED.
module wrw_rel_route
  import wrw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FROM THE REORDER
  input  logic                  rel_valid,
  input  logic [QID_BITS-1:0]   rel_qid,

  // TO THE LANES
  output logic [LANES-1:0]      lane_rel_valid,
  output logic [QIDX_BITS-1:0]  lane_rel_qidx,

  // COUNTER
  output logic [31:0]           released
);

  // SPINE STAGE
  always_ff @(posedge clk)
    if (!rst_n)
      lane_rel_valid <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        lane_rel_valid[lane] <= rel_valid && rel_qid[1:0] == 2'(lane);

  always_ff @(posedge clk)
    lane_rel_qidx <= rel_qid[QID_BITS-1:2];

  // RELEASED COUNTER
  // The count takes the reorder's report and not the spine stage, so it moves two edges after the WQE's last beat
  // and a read transferred after that beat returns it.
  logic released_clk;

  wrw_clock_gate u_released_gate (
    .clk         (clk),
    .enable      (!rst_n || rel_valid),
    .test_enable (scan_en),
    .clk_gated   (released_clk)
  );

  always_ff @(posedge released_clk)
    if (!rst_n)
      released <= '0;
    else
      released <= released + 1'b1;

endmodule
