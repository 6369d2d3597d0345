// Waiting map and the round-robin binder of waiting queues to free contexts.
module wrw_lane_sched
  import wrw_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_enable,

  // WAITING MAP UPDATE
  input  logic                     wait_set,
  input  logic                     wait_clear,
  input  logic [QIDX_BITS-1:0]     wait_qidx,

  // FREE CONTEXTS
  input  logic [CONTEXT_COUNT-1:0] context_free,
  output logic                     pick,
  output logic [5:0]               pick_context,

  // BIND REQUEST
  output logic                     bind_valid,
  output logic [QIDX_BITS-1:0]     bind_qidx,
  output logic [5:0]               bind_context,
  input  logic                     bind_take,

  output logic                     waiting_any
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = LANE_QUEUES / GROUPS;

  logic [LANE_QUEUES-1:0] waiting;
  logic [2:0]             last_group;      // group of the latest pick
  logic [GROUPS-1:0]      last_select;     // the same group, one-hot
  logic [GROUP_SIZE-1:0]  above_mask;      // offsets above the latest pick

  // SEARCH
  // Lowest waiting queue of every group, and of the last pick's group above the last pick.
  logic [GROUPS-1:0]      group_any;
  logic [5:0]             group_low [GROUPS];
  logic [GROUP_SIZE-1:0]  above;
  logic                   above_any;
  logic [5:0]             above_low;
  logic                   free_any;
  logic [5:0]             free_low;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    wrw_lane_pick_first #(.WIDTH(GROUP_SIZE), .INDEX_BITS(6)) u_first (
      .request (waiting[group*GROUP_SIZE +: GROUP_SIZE]),
      .grant   (),
      .index   (group_low[group]),
      .any     (group_any[group]),
      .seen    ()
    );
  end

  always_comb begin
    above = '0;
    for (int group = 0; group < GROUPS; group++)
      above = above | ({GROUP_SIZE{last_select[group]}} & waiting[group*GROUP_SIZE +: GROUP_SIZE]);
    above = above & above_mask;
  end

  wrw_lane_pick_first #(.WIDTH(GROUP_SIZE), .INDEX_BITS(6)) u_above (
    .request (above),
    .grant   (),
    .index   (above_low),
    .any     (above_any),
    .seen    ()
  );

  wrw_lane_pick_first #(.WIDTH(CONTEXT_COUNT), .INDEX_BITS(6)) u_free (
    .request (context_free),
    .grant   (),
    .index   (free_low),
    .any     (free_any),
    .seen    ()
  );

  logic [GROUPS-1:0] found_group_any;
  logic [5:0]        found_group_low [GROUPS];
  logic              found_above_any;
  logic [5:0]        found_above_low;
  logic              found_free_any;
  logic [5:0]        found_free_low;
  logic              picked;           // bind_qidx holds a pick not yet applied to the search
  logic              fresh;            // search registers reflect the latest pick

  always_ff @(posedge clk) begin
    found_group_any <= group_any;
    found_group_low <= group_low;
    found_above_any <= above_any;
    found_above_low <= above_low;
    found_free_any <= free_any;
    found_free_low <= free_low;
  end

  // PICK
  // Groups are taken in turn from the one after the last pick, which comes round last.
  logic [GROUPS-1:0]      rotated;
  logic [2:0]             rotated_first;
  logic                   rotated_any;
  logic [2:0]             next_group;
  logic [QIDX_BITS-1:0]   pick_qidx;

  always_comb
    for (int step = 0; step < GROUPS; step++)
      rotated[step] = found_group_any[3'(last_group + 3'd1 + 3'(step))];

  wrw_lane_pick_first #(.WIDTH(GROUPS), .INDEX_BITS(3)) u_group (
    .request (rotated),
    .grant   (),
    .index   (rotated_first),
    .any     (rotated_any),
    .seen    ()
  );

  assign next_group = last_group + 3'd1 + rotated_first;
  assign pick_qidx = found_above_any ? {last_group, found_above_low}
                                     : {next_group, found_group_low[next_group]};
  assign pick = fresh && !bind_valid && found_free_any && (found_above_any || rotated_any);
  assign pick_context = found_free_low;

  // A pick reaches the waiting map and the search a cycle later, from bind_qidx, so the
  // search registers are stale for two cycles. After reset the search starts at group 0.
  always_ff @(posedge clk)
    if (!rst_n) begin
      picked <= 1'b0;
      fresh <= 1'b0;
      bind_valid <= 1'b0;
      last_group <= 3'(GROUPS - 1);
      last_select <= GROUPS'(1) << (GROUPS - 1);
      above_mask <= '0;
    end else begin
      picked <= pick;
      fresh <= !pick && !picked;
      if (pick)
        bind_valid <= 1'b1;
      else if (bind_take)
        bind_valid <= 1'b0;
      if (picked) begin
        last_group <= bind_qidx[8:6];
        last_select <= GROUPS'(1) << bind_qidx[8:6];
        above_mask <= ~GROUP_SIZE'(0) << bind_qidx[5:0] << 1;
      end
    end

  always_ff @(posedge clk)
    if (pick) begin
      bind_qidx <= pick_qidx;
      bind_context <= found_free_low;
    end

  // WAITING MAP
  // A pick clears the bit even if the pipeline sets it in the same cycle, since the BIND reads the table later.
  // Each strobe selects a one-hot word decoded from its queue index. The indices have no reset, and a strobe
  // that is 0 keeps its word 0 whatever they hold, in four-state simulation as well.
  logic [LANE_QUEUES-1:0] wait_word;
  logic [LANE_QUEUES-1:0] bind_word;
  logic [LANE_QUEUES-1:0] set_bits;
  logic [LANE_QUEUES-1:0] clear_bits;

  always_comb
    for (int queue = 0; queue < LANE_QUEUES; queue++) begin
      wait_word[queue] = wait_qidx == QIDX_BITS'(queue);
      bind_word[queue] = bind_qidx == QIDX_BITS'(queue);
    end

  assign set_bits = {LANE_QUEUES{wait_set}} & wait_word;
  assign clear_bits = ({LANE_QUEUES{wait_clear}} & wait_word) | ({LANE_QUEUES{picked}} & bind_word);

  always_ff @(posedge clk)
    if (!rst_n) begin
      waiting <= '0;
      waiting_any <= 1'b0;
    end else begin
      waiting <= (waiting | set_bits) & ~clear_bits;
      waiting_any <= waiting != '0;
    end

  // CHECKS
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(wait_set && wait_clear));

endmodule
