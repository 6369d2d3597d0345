// Lowest set bit of a request vector, as a one-hot grant and as an index.
module wrw_lane_pick_first #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic                  any,
  output logic [WIDTH-1:0]      seen           // some request at or below each position
);

  // PREFIX OR
  // Doubling spans keep the depth at log2(WIDTH) instead of a ripple chain.
  always_comb begin
    seen = request;
    for (int span = 1; span < WIDTH; span = span * 2)
      seen = seen | (seen << span);
  end

  assign grant = request & ~(seen << 1);
  assign any = seen[WIDTH-1];

  // ENCODE
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++)
      index = index | ({INDEX_BITS{grant[position]}} & INDEX_BITS'(position));
  end

endmodule
