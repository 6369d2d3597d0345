// Two lanes from one reset and the same inputs, whose flops start from any values.
`define FIRST g_copy[0].u_lane
`define SECOND g_copy[1].u_lane
`define SAME(path) (`FIRST.path == `SECOND.path)

module lane_miter
  import wrw_pkg::*;
#(
  parameter int RESET_CYCLES = 2,
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter bit BIST_RUNS = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n_in,
  input  logic                  dbl_valid,
  input  logic [QIDX_BITS-1:0]  dbl_qidx,
  input  logic [ADDR_BITS-1:0]  dbl_addr,
  input  logic [COUNT_BITS-1:0] dbl_count,
  input  logic                  hdr_valid,
  input  logic [RIDX_BITS-1:0]  hdr_ridx,
  input  logic [ADDR_BITS-1:0]  hdr_next,
  input  logic                  rel_valid,
  input  logic [QIDX_BITS-1:0]  rel_qidx,
  input  logic                  req_ready,
  input  logic [7:0]            cfg_quantum,
  input  logic                  bist_run,
  input  logic [4:0][63:0]      read_word
);

  // RESET
  // The first two edges are in reset, and the reset may come again at any later edge. Each check
  // starts at the edge from which it holds after any start, and the values that the reset sets at
  // the second edge are checked there, so that a window of the induction that starts early starts
  // as a real start does.
  logic       rst_n;
  logic [2:0] edges = '0;

  assign rst_n = edges >= 3'(RESET_CYCLES) && rst_n_in;

  always @(posedge clk)
    if (edges != 3'd7)
      edges <= edges + 3'd1;

  // LANES
  logic                  dbl_ready    [2];
  logic                  req_valid    [2];
  logic [ADDR_BITS-1:0]  req_addr     [2];
  logic [QIDX_BITS-1:0]  req_qidx     [2];
  logic [RIDX_BITS-1:0]  req_ridx     [2];
  logic                  bist_done    [2];
  logic [4:0]            bist_fail    [2];
  logic                  bist_cleared [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    wrw_lane #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .dbl_valid    (dbl_valid),
      .dbl_ready    (dbl_ready[copy]),
      .dbl_qidx     (dbl_qidx),
      .dbl_addr     (dbl_addr),
      .dbl_count    (dbl_count),
      .hdr_valid    (hdr_valid),
      .hdr_ridx     (hdr_ridx),
      .hdr_next     (hdr_next),
      .rel_valid    (rel_valid),
      .rel_qidx     (rel_qidx),
      .req_valid    (req_valid[copy]),
      .req_ready    (req_ready),
      .req_addr     (req_addr[copy]),
      .req_qidx     (req_qidx[copy]),
      .req_ridx     (req_ridx[copy]),
      .cfg_quantum  (cfg_quantum),
      .bist_run     (bist_run && BIST_RUNS),
      .bist_done    (bist_done[copy]),
      .bist_fail    (bist_fail[copy]),
      .bist_cleared (bist_cleared[copy]),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('0),
      .scan_out     ()
    );
  end

  // MEMORY READ DATA
  // Both lanes see the same memory, as long as their ports agree, which the checks below require.
  for (genvar copy = 0; copy < 2; copy++) begin : g_read
    assign g_copy[copy].u_lane.u_qtab.u_bank0_ptr.u_macro.read_word = read_word[0];
    assign g_copy[copy].u_lane.u_qtab.u_bank0_state.u_macro.read_word = read_word[1];
    assign g_copy[copy].u_lane.u_qtab.u_bank1_ptr.u_macro.read_word = read_word[2];
    assign g_copy[copy].u_lane.u_qtab.u_bank1_state.u_macro.read_word = read_word[3];
    assign g_copy[copy].u_lane.u_ort.u_table.u_macro.read_word = read_word[4];
  end

  // A macro's output and capture register hold their start-up values until its first access.
  logic [4:0] accessed = '0;
  logic [4:0] captured = '0;
  logic [4:0] access;

  assign access = {`FIRST.u_ort.u_table.ren,
                   `FIRST.u_qtab.u_bank1_state.ce, `FIRST.u_qtab.u_bank1_ptr.ce,
                   `FIRST.u_qtab.u_bank0_state.ce, `FIRST.u_qtab.u_bank0_ptr.ce};

  // Accesses count from the second edge, when the first reset edge has cleared both lanes' strobes.
  always @(posedge clk) begin
    if (edges >= 3'd2)
      accessed <= accessed | access;
    captured <= accessed;
  end

  // A window of the induction that starts at the first edges starts as the power-up does.
  always @(posedge clk)
    assert (edges > 3'd2 || (accessed == '0 && captured == '0));

  // OUTPUTS
  always @(posedge clk)
    if (edges >= 3'd2) begin
      assert (dbl_ready[0] == dbl_ready[1]);
      assert (req_valid[0] == req_valid[1]);
      assert (!req_valid[0] || (req_addr[0] == req_addr[1] && req_qidx[0] == req_qidx[1]
                                && req_ridx[0] == req_ridx[1]));
      assert (bist_done[0] == bist_done[1]);
      assert (bist_fail[0] == bist_fail[1]);
      assert (bist_cleared[0] == bist_cleared[1]);
    end

  // MEMORY PORTS
  localparam logic [1:0] OP_DOORBELL = 2'd0;
  localparam logic [1:0] OP_BIND = 2'd1;
  localparam logic [1:0] OP_UNBIND = 2'd2;
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_BINDING = 2'd1;
  localparam logic [1:0] STATE_BOUND = 2'd2;
  localparam logic [1:0] STATE_UNBINDING = 2'd3;
  localparam logic [2:0] PHASE_CLEAR = 3'd0;
  localparam logic [2:0] PHASE_READY = 3'd1;

  always @(posedge clk)
    if (edges >= 3'd2) begin
      assert (`SAME(u_bist.bist_sel));
      assert (`SAME(bank_ce) && `SAME(bank_we));
      for (int bank = 0; bank < 2; bank++) begin
        assert (!`FIRST.bank_ce[bank] || `SAME(bank_addr[bank]));
        assert (!`FIRST.bank_we[bank]
                || (`SAME(bank_ptr_wdata[bank]) && `SAME(bank_state_wdata[bank])));
      end
      assert (`SAME(u_ort.hdr_valid_q) && `SAME(u_ort.hdr_ridx_q) && `SAME(u_ort.write_valid_q));
      assert (!`FIRST.u_ort.write_valid_q || (`SAME(u_ort.write_ridx_q) && `SAME(u_ort.write_word)));
      assert (!captured[0] || `SAME(u_qtab.bank_ptr_rdata[0]));
      assert (!captured[1] || `SAME(u_qtab.bank_state_rdata[0]));
      assert (!captured[2] || `SAME(u_qtab.bank_ptr_rdata[1]));
      assert (!captured[3] || `SAME(u_qtab.bank_state_rdata[1]));
      assert (!captured[4] || `SAME(ort_rdata));
      assert (!accessed[0] || `SAME(u_qtab.u_bank0_ptr.rd_out));
      assert (!accessed[1] || `SAME(u_qtab.u_bank0_state.rd_out));
      assert (!accessed[2] || `SAME(u_qtab.u_bank1_ptr.rd_out));
      assert (!accessed[3] || `SAME(u_qtab.u_bank1_state.rd_out));
      assert (!accessed[4] || `SAME(u_ort.u_table.rdata_out));
    end

  // STATE
  // Flops loaded from the inputs at every edge
  always @(posedge clk)
    if (edges >= 3'd1) begin
      assert (`SAME(rst_n_q) && `SAME(u_ctx.cfg_quantum_q) && `SAME(u_ctx.rel_qidx_q));
      assert (`SAME(u_dbl_queue.in_valid) && `SAME(u_dbl_queue.in_qidx) && `SAME(u_dbl_queue.in_addr)
              && `SAME(u_dbl_queue.in_count));
      assert (`SAME(u_ort.hdr_ridx_q) && `SAME(u_ort.hdr_next_q));
    end

  // The reset's values at the second edge
  always @(posedge clk) begin
    if (RESET_CYCLES >= 2 && (edges == 3'd1 || edges == 3'd2))
      assert (!`FIRST.rst_n_q);
    if (RESET_CYCLES >= 2 && edges == 3'd2)
      assert (!`FIRST.u_sched.fresh && !`FIRST.u_ort.hdr_valid_q && !`FIRST.u_ort.read_valid
              && !`FIRST.u_ort.apply_valid && `FIRST.u_bist.phase == PHASE_CLEAR && !`FIRST.u_bist.ram_ce);
  end

  // Flops loaded at every edge from flops that the reset sets
  always @(posedge clk)
    if (edges >= 3'd3) begin
      assert (`SAME(u_sched.found_group_any) && `SAME(u_sched.found_group_low)
              && `SAME(u_sched.found_above_any) && `SAME(u_sched.found_above_low)
              && `SAME(u_sched.found_free_any) && `SAME(u_sched.found_free_low));
      assert (`SAME(u_bist.ram_addr) && `SAME(u_bist.ort_addr) && `SAME(u_bist.data_one));
      assert (`SAME(u_ort.apply_ridx) && `SAME(u_ort.apply_next));
    end

  always @(posedge clk)
    if (edges >= 3'd2) begin

      // doorbell queue
      assert (`SAME(u_dbl_queue.in_ready));
      assert (`SAME(u_dbl_queue.write_slot) && `SAME(u_dbl_queue.read_slot) && `SAME(u_dbl_queue.count)
              && `SAME(u_dbl_queue.dbl_ready));
      assert (`FIRST.u_dbl_queue.count <= 3'd4
              && 2'(`FIRST.u_dbl_queue.write_slot - `FIRST.u_dbl_queue.read_slot)
                 == `FIRST.u_dbl_queue.count[1:0]);
      for (int slot = 0; slot < 4; slot++)
        assert (!(3'(2'(slot - `FIRST.u_dbl_queue.read_slot)) < `FIRST.u_dbl_queue.count)
                || (`SAME(u_dbl_queue.entry_qidx[slot]) && `SAME(u_dbl_queue.entry_addr[slot])
                    && `SAME(u_dbl_queue.entry_count[slot])));

      // queue-table pipeline
      assert (`SAME(u_qtab_pipe.stage_valid));
      for (int stage = 0; stage < 3; stage++) begin
        assert (!`FIRST.u_qtab_pipe.stage_valid[stage]
                || (`SAME(u_qtab_pipe.stage_op[stage]) && `SAME(u_qtab_pipe.stage_qidx[stage])));
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] == OP_DOORBELL)
                || (`SAME(u_qtab_pipe.stage_addr[stage]) && `SAME(u_qtab_pipe.stage_count[stage])));
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_DOORBELL)
                || `SAME(u_qtab_pipe.stage_context[stage]));
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_UNBIND)
                || accessed[{`FIRST.u_qtab_pipe.stage_qidx[stage][0], 1'b0}] || stage == 0);
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_UNBIND)
                || accessed[{`FIRST.u_qtab_pipe.stage_qidx[stage][0], 1'b1}] || stage == 0);
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_UNBIND)
                || captured[{`FIRST.u_qtab_pipe.stage_qidx[stage][0], 1'b0}] || stage < 2);
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_UNBIND)
                || captured[{`FIRST.u_qtab_pipe.stage_qidx[stage][0], 1'b1}] || stage < 2);
      end
      assert (`SAME(u_qtab_pipe.update_load) && `SAME(u_qtab_pipe.update_vacate)
              && `SAME(u_qtab_pipe.wait_set) && `SAME(u_qtab_pipe.wait_clear));
      assert (!`FIRST.u_qtab_pipe.update_load
              || (`SAME(u_qtab_pipe.update_context) && `SAME(u_qtab_pipe.update_qidx)
                  && `SAME(u_qtab_pipe.update_pointer) && `SAME(u_qtab_pipe.update_pointer_valid)
                  && `SAME(u_qtab_pipe.update_remaining)));
      assert (!`FIRST.u_qtab_pipe.update_vacate || `SAME(u_qtab_pipe.update_context));
      assert (!(`FIRST.u_qtab_pipe.wait_set || `FIRST.u_qtab_pipe.wait_clear)
              || `SAME(u_qtab_pipe.wait_qidx));
      assert (`SAME(u_qtab_pipe.pending_forward) && `SAME(u_qtab_pipe.forward_valid)
              && `SAME(u_qtab_pipe.pending_select) && `SAME(u_qtab_pipe.forward_select));
      assert (!`FIRST.u_qtab_pipe.pending_forward
              || (`SAME(u_qtab_pipe.pending_forward_context) && `SAME(u_qtab_pipe.pending_addr)
                  && `SAME(u_qtab_pipe.pending_count)));
      assert (!`FIRST.u_qtab_pipe.forward_valid
              || (`SAME(u_qtab_pipe.forward_context) && `SAME(u_qtab_pipe.forward_pointer)));
      // A forward and a BIND's load never meet, since both leave stage 2.
      assert (!(`FIRST.u_qtab_pipe.pending_forward && `FIRST.u_qtab_pipe.update_load));

      // context array
      assert (`SAME(u_ctx.cfg_quantum_q) && `SAME(u_ctx.rel_valid_q) && `SAME(u_ctx.rel_qidx_q));
      assert (`SAME(u_ctx.unbind_valid));
      assert (!`FIRST.u_ctx.unbind_valid || (`SAME(u_ctx.unbind_context) && `SAME(u_ctx.unbind_qidx)));

      // scheduler
      assert (`SAME(u_sched.waiting) && `SAME(u_sched.waiting_any));
      assert (`SAME(u_sched.fresh) && `SAME(u_sched.picked) && `SAME(u_sched.bind_valid));
      assert (`SAME(u_sched.last_group) && `SAME(u_sched.last_select) && `SAME(u_sched.above_mask));
      assert (!`FIRST.u_sched.bind_valid || (`SAME(u_sched.bind_qidx) && `SAME(u_sched.bind_context)));
      assert (!`FIRST.u_sched.picked || `FIRST.u_sched.bind_valid);

      // issue
      assert (`SAME(u_issue.free_map) && `SAME(u_issue.spare_valid) && `SAME(u_issue.upper_mask)
              && `SAME(u_issue.req_valid) && `SAME(u_issue.skid_valid));
      assert (!`FIRST.u_issue.spare_valid || `SAME(u_issue.spare_ridx));
      assert (!`FIRST.u_issue.skid_valid
              || (`SAME(u_issue.skid_addr) && `SAME(u_issue.skid_qidx) && `SAME(u_issue.skid_ridx)));

      // outstanding-read table
      assert (`SAME(u_ort.read_valid) && `SAME(u_ort.apply_valid) && `SAME(u_ort.read_ridx)
              && `SAME(u_ort.read_next));
      // Before the table's first read a header can only come during the clear, when every context is free.
      assert (!(`FIRST.u_ort.read_valid && !accessed[4]) || `FIRST.u_ctx.context_free == '1);
      assert (!(`FIRST.u_ort.apply_valid && !captured[4]) || `FIRST.u_ctx.context_free == '1);

      // BIST
      // The clear after reset reads every table word, and no queue is bound before it ends.
      assert (`FIRST.u_bist.phase == PHASE_CLEAR || accessed[3:0] == 4'hf);
      assert (`FIRST.u_bist.phase != PHASE_CLEAR
              || (`FIRST.u_qtab_pipe.stage_valid == '0 && `FIRST.u_sched.waiting == '0
                  && !`FIRST.u_sched.bind_valid && !`FIRST.u_sched.picked
                  && `FIRST.u_dbl_queue.count == '0 && !`FIRST.u_dbl_queue.dbl_ready
                  && !`FIRST.u_dbl_queue.in_ready && `FIRST.u_ctx.context_free == '1
                  && !`FIRST.u_qtab_pipe.update_load && !`FIRST.u_qtab_pipe.update_vacate
                  && !`FIRST.u_qtab_pipe.wait_set && !`FIRST.u_qtab_pipe.wait_clear
                  && !`FIRST.u_qtab_pipe.pending_forward && !`FIRST.u_qtab_pipe.forward_valid
                  && !`FIRST.bist_cleared));
      assert (`SAME(u_bist.hold) && `SAME(u_bist.phase) && `SAME(u_bist.element) && `SAME(u_bist.addr)
              && `SAME(u_bist.step) && `SAME(u_bist.ram_ce) && `SAME(u_bist.ram_we)
              && `SAME(u_bist.ort_ren) && `SAME(u_bist.ort_wen) && `SAME(u_bist.read_pending)
              && `SAME(u_bist.ort_pending) && `SAME(u_bist.bist_fail) && `SAME(u_bist.bist_done)
              && `SAME(u_bist.bist_cleared));
      // Without a BIST run the engine only clears, which writes and never compares.
      if (!BIST_RUNS)
        assert (!`FIRST.u_bist.hold
                && (`FIRST.u_bist.phase == PHASE_CLEAR || `FIRST.u_bist.phase == PHASE_READY)
                && `FIRST.u_bist.element == '0 && !`FIRST.u_bist.step && `FIRST.u_bist.read_pending == '0
                && `FIRST.u_bist.ort_pending == '0 && !`FIRST.u_bist.ort_ren && !`FIRST.u_bist.ort_wen
                && (!`FIRST.u_bist.ram_ce || `FIRST.u_bist.ram_we));
    end

  // CONTEXTS
  // A context's datapath matters from its load to its release.
  logic [CONTEXT_COUNT-1:0] is_free;
  logic [CONTEXT_COUNT-1:0] binding;
  logic [CONTEXT_COUNT-1:0] unbinding;
  logic [CONTEXT_COUNT-1:0] queued;
  logic [4:0]               carrier_valid;
  logic [4:0][5:0]          carrier_context;

  assign carrier_valid[0] = `FIRST.u_sched.bind_valid;
  assign carrier_context[0] = `FIRST.u_sched.bind_context;
  for (genvar stage = 0; stage < 3; stage++) begin : g_carrier
    assign carrier_valid[stage + 1] = `FIRST.u_qtab_pipe.stage_valid[stage]
                                      && `FIRST.u_qtab_pipe.stage_op[stage] != OP_DOORBELL;
    assign carrier_context[stage + 1] = `FIRST.u_qtab_pipe.stage_context[stage];
  end
  assign carrier_valid[4] = `FIRST.u_qtab_pipe.update_load || `FIRST.u_qtab_pipe.update_vacate;
  assign carrier_context[4] = `FIRST.u_qtab_pipe.update_context;

  // An UNBIND in the pipeline holds its context in UNBINDING, whose datapath it writes back, and
  // a BIND holds its context in BINDING, from the pick to the load or the vacate.
  always @(posedge clk)
    if (edges >= 3'd2) begin
      for (int stage = 0; stage < 3; stage++) begin
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] == OP_UNBIND)
                || (unbinding[`FIRST.u_qtab_pipe.stage_context[stage]]
                    && !queued[`FIRST.u_qtab_pipe.stage_context[stage]]));
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] == OP_BIND)
                || binding[`FIRST.u_qtab_pipe.stage_context[stage]]);
        assert (!`FIRST.u_qtab_pipe.stage_valid[stage] || `FIRST.u_qtab_pipe.stage_op[stage] != 2'd3);  // no fourth code
      end
      for (int stage = 0; stage < 3; stage++)
        assert (!(`FIRST.u_qtab_pipe.stage_valid[stage] && `FIRST.u_qtab_pipe.stage_op[stage] != OP_DOORBELL)
                || 7'(`FIRST.u_qtab_pipe.stage_context[stage]) < 7'(CONTEXT_COUNT));
      assert (!(`FIRST.u_qtab_pipe.update_load || `FIRST.u_qtab_pipe.update_vacate)
              || 7'(`FIRST.u_qtab_pipe.update_context) < 7'(CONTEXT_COUNT));
      assert (!`FIRST.u_sched.bind_valid || 7'(`FIRST.u_sched.bind_context) < 7'(CONTEXT_COUNT));
      assert (!`FIRST.u_sched.pick || 7'(`FIRST.u_sched.pick_context) < 7'(CONTEXT_COUNT));
      assert (!`FIRST.u_ctx.unbind_valid || 7'(`FIRST.u_ctx.unbind_context) < 7'(CONTEXT_COUNT));
      // At most one BIND or UNBIND of a context is on its way, from bind_valid to the update.
      for (int first = 0; first < 5; first++)
        for (int second = first + 1; second < 5; second++)
          assert (!(carrier_valid[first] && carrier_valid[second])
                  || carrier_context[first] != carrier_context[second]);
      assert (!`FIRST.u_qtab_pipe.update_load || binding[`FIRST.u_qtab_pipe.update_context]);
      assert (!`FIRST.u_qtab_pipe.update_vacate || binding[`FIRST.u_qtab_pipe.update_context]
              || (unbinding[`FIRST.u_qtab_pipe.update_context]
                  && !queued[`FIRST.u_qtab_pipe.update_context]));
      assert (!`FIRST.u_sched.bind_valid || binding[`FIRST.u_sched.bind_context]);
      assert (!`FIRST.u_sched.pick || is_free[`FIRST.u_sched.pick_context]);
      assert (!`FIRST.u_ctx.unbind_valid
              || (unbinding[`FIRST.u_ctx.unbind_context] && queued[`FIRST.u_ctx.unbind_context]));
    end

  for (genvar index = 0; index < CONTEXT_COUNT; index++) begin : g_check
    `define ONE `FIRST.u_ctx.g_context[index].u_context
    `define TWO `SECOND.u_ctx.g_context[index].u_context
    logic live;

    assign live = `ONE.state == STATE_BOUND || `ONE.state == STATE_UNBINDING;
    assign unbinding[index] = `ONE.state == STATE_UNBINDING;
    assign binding[index] = `ONE.state == STATE_BINDING;
    assign is_free[index] = `ONE.state == STATE_FREE;
    assign queued[index] = `ONE.queued;

    always @(posedge clk)
      if (edges >= 3'd2) begin
        assert (`ONE.state == `TWO.state && `ONE.queued == `TWO.queued && `ONE.ready == `TWO.ready);
        assert (!live || (`ONE.qidx == `TWO.qidx && `ONE.pointer == `TWO.pointer
                          && `ONE.pointer_valid == `TWO.pointer_valid && `ONE.remaining == `TWO.remaining
                          && `ONE.outstanding == `TWO.outstanding && `ONE.ahead == `TWO.ahead
                          && `ONE.quantum == `TWO.quantum));
        assert (!(`FIRST.u_qtab_pipe.forward_valid && `FIRST.u_qtab_pipe.forward_context == 6'(index) && live)
                || (`SAME(u_qtab_pipe.forward_pointer_load) && `SAME(u_qtab_pipe.forward_remaining)));
      end
  end

endmodule
