// Completion beats from the west pins: dropped for free tags, else to the reorder and, for beat 0, to the owning lane.
module wrw_cpl_in
  import wrw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cpl_accept,

  // WEST PINS
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [TAG_BITS-1:0]   cpl_tag,
  input  logic                  cpl_beat,
  input  logic [255:0]          cpl_data,
  input  logic                  cpl_idle,

  // TAG LOOKUP
  output logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [LANES-1:0]      lookup_live,
  input  logic [RIDX_BITS-1:0]  lookup_ridx,

  // BEATS TO THE REORDER
  output logic                  beat_valid,
  output logic [TAG_BITS-1:0]   beat_tag,
  output logic                  beat_index,
  output logic [255:0]          beat_data,

  // NEXT POINTERS TO THE LANES
  output logic [LANES-1:0]      hdr_valid,
  output logic [RIDX_BITS-1:0]  hdr_ridx,
  output logic [ADDR_BITS-1:0]  hdr_next,

  // STATUS
  output logic                  dma_idle,      // cpl_idle seen with no beat in the pin register
  output logic [31:0]           dropped
);

  logic                pin_valid;
  logic                pin_ready;
  logic [TAG_BITS-1:0] pin_tag;
  logic                pin_beat;
  logic [255:0]        pin_data;
  logic                pin_idle;
  logic                taken;
  logic                drop;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_valid <= cpl_valid;
    pin_ready <= cpl_ready;
    pin_tag <= cpl_tag;
    pin_beat <= cpl_beat;
    pin_data <= cpl_data;
    pin_idle <= cpl_idle;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      cpl_ready <= 1'b0;
    else
      cpl_ready <= cpl_accept;

  assign taken = pin_valid && pin_ready;
  assign lookup_tag = pin_tag;
  assign dma_idle = pin_idle && !taken;

  // SPINE STAGE
  // No tag is live until the walker has opened, so every earlier beat is dropped here.
  always_ff @(posedge clk)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      hdr_valid <= '0;
      drop <= 1'b0;
    end else begin
      beat_valid <= taken && lookup_live != '0;
      hdr_valid <= taken && !pin_beat ? lookup_live : '0;
      drop <= taken && lookup_live == '0;
    end

  always_ff @(posedge clk) begin
    beat_tag <= pin_tag;
    beat_index <= pin_beat;
    beat_data <= pin_data;
    hdr_ridx <= lookup_ridx;
    hdr_next <= pin_data[63:6];
  end

  // DROPPED COUNTER
  logic dropped_clk;

  wrw_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (!rst_n || drop),
    .test_enable (scan_en),
    .clk_gated   (dropped_clk)
  );

  always_ff @(posedge dropped_clk)
    if (!rst_n)
      dropped <= '0;
    else
      dropped <= dropped + 1'b1;

endmodule
