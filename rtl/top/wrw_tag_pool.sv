// Read tags handed out and freed in ring order, with the lane and read index of every tag in flight.
module wrw_tag_pool
  import wrw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 check_enable,

  // ALLOCATION
  input  logic                 grant,
  input  logic [1:0]           grant_lane,
  input  logic [RIDX_BITS-1:0] grant_ridx,
  output logic                 tag_available,
  output logic [TAG_BITS-1:0]  next_tag,
  output logic                 all_free,

  // READS SENT AND RELEASED
  input  logic                 tag_sent,       // a read transferred on rreq in the cycle before
  input  logic                 release_tag,    // straight from the reorder, a cycle off the tag loop

  // LOOKUP
  input  logic [TAG_BITS-1:0]  lookup_tag,
  output logic [LANES-1:0]     lookup_live,    // one-hot owning lane, zero for a free tag or an unsent read
  output logic [RIDX_BITS-1:0] lookup_ridx
);

  logic [TAG_BITS:0]                     allocated;   // tags handed out, with a wrap bit
  logic [TAG_BITS:0]                     sent;        // tags of reads transferred, with a wrap bit
  logic [TAG_BITS:0]                     freed;       // tags freed, with a wrap bit
  logic [TAGS-1:0][LANES-1:0]            live;
  logic [TAGS-1:0][RIDX_BITS-1:0]        read_index;
  logic [TAG_BITS-1:0]                   oldest_tag;
  logic [TAG_BITS:0]                     sent_ahead;
  logic [TAG_BITS:0]                     lookup_ahead;

  assign next_tag = allocated[TAG_BITS-1:0];
  assign oldest_tag = freed[TAG_BITS-1:0];
  assign all_free = allocated == freed;
  assign tag_available = allocated[TAG_BITS] == freed[TAG_BITS] || next_tag != oldest_tag;

  // RING COUNTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      allocated <= '0;
      sent <= '0;
      freed <= '0;
    end else begin
      if (grant)
        allocated <= allocated + 1'b1;
      if (tag_sent)
        sent <= sent + 1'b1;
      if (release_tag)
        freed <= freed + 1'b1;
    end

  // TAG TABLE
  // One live bit per lane and tag, so a lookup gives the lane's header valid without a compare. Each tag's row
  // has its own gate, which opens when the tag is granted or freed. The read index loads on both. A freed tag's
  // live bits stay clear until the next grant writes the whole row, so its index is never used.
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic                 row_clk;
    logic                 granted;
    logic [LANES-1:0]     row_live;
    logic [RIDX_BITS-1:0] row_read_index;

    assign granted = grant && next_tag == TAG_BITS'(tag);

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || granted || (release_tag && oldest_tag == TAG_BITS'(tag))),
      .test_enable (scan_en),
      .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_live <= rst_n && granted ? LANES'(1) << grant_lane : '0;
      row_read_index <= grant_ridx;
    end

    assign live[tag] = row_live;
    assign read_index[tag] = row_read_index;
  end

  // SENT WINDOW
  // A granted read may wait up to three deep before its rreq transfer, and until then its tag counts as free. Reads
  // leave in tag order, so only the tags from the oldest up to the sent count take beats. The count lags a transfer
  // by two edges and the lookup lags the beat by one, so a beat sees only the reads sent strictly before it.
  assign sent_ahead = sent - freed;
  assign lookup_ahead = {1'b0, lookup_tag - oldest_tag};

  assign lookup_live = lookup_ahead < sent_ahead ? live[lookup_tag] : '0;
  assign lookup_ridx = read_index[lookup_tag];

  // CHECKS
  always_ff @(posedge clk)
    if (check_enable) begin
      assert (tag_available || !grant);
      assert (!all_free || !release_tag);
      assert (!tag_sent || sent != allocated);
      assert (!release_tag || sent != freed);
    end

endmodule
