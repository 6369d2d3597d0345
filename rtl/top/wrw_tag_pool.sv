// Read tags handed out and freed in ring order, with the lane and read index of every tag in flight.
module wrw_tag_pool
  import wrw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_enable,

  // ALLOCATION
  input  logic                 grant,
  input  logic [1:0]           grant_lane,
  input  logic [RIDX_BITS-1:0] grant_ridx,
  output logic                 tag_available,
  output logic [TAG_BITS-1:0]  next_tag,
  output logic                 all_free,

  // RELEASE
  input  logic                 release_tag,    // straight from the reorder, a cycle off the tag loop

  // LOOKUP
  input  logic [TAG_BITS-1:0]  lookup_tag,
  output logic [LANES-1:0]     lookup_live,    // one-hot owning lane, zero for a free tag
  output logic [RIDX_BITS-1:0] lookup_ridx
);

  logic [TAG_BITS:0]                     allocated;   // tags handed out, with a wrap bit
  logic [TAG_BITS:0]                     freed;       // tags freed, with a wrap bit
  logic [TAGS-1:0][LANES-1:0]            live;
  logic [TAGS-1:0][RIDX_BITS-1:0]        read_index;
  logic [TAG_BITS-1:0]                   oldest_tag;

  assign next_tag = allocated[TAG_BITS-1:0];
  assign oldest_tag = freed[TAG_BITS-1:0];
  assign all_free = allocated == freed;
  assign tag_available = allocated[TAG_BITS] == freed[TAG_BITS] || next_tag != oldest_tag;

  // RING COUNTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      allocated <= '0;
      freed <= '0;
    end else begin
      if (grant)
        allocated <= allocated + 1'b1;
      if (release_tag)
        freed <= freed + 1'b1;
    end

  // LIVE BITS
  // One bit per lane and tag, so a lookup gives the lane's header valid without a compare.
  always_ff @(posedge clk)
    if (!rst_n)
      live <= '0;
    else
      for (int tag = 0; tag < TAGS; tag++)
        if (grant && next_tag == TAG_BITS'(tag))
          live[tag] <= LANES'(1) << grant_lane;
        else if (release_tag && oldest_tag == TAG_BITS'(tag))
          live[tag] <= '0;

  // READ INDEX TABLE
  always_ff @(posedge clk)
    for (int tag = 0; tag < TAGS; tag++)
      if (grant && next_tag == TAG_BITS'(tag))
        read_index[tag] <= grant_ridx;

  assign lookup_live = live[lookup_tag];
  assign lookup_ridx = read_index[lookup_tag];

  // CHECKS
  always_ff @(posedge clk)
    if (check_enable) begin
      assert (tag_available || !grant);
      assert (!all_free || !release_tag);
    end

endmodule
