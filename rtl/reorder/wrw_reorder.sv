// Reorder partition: 256 WQE slots, released in tag order onto the WQE port.
module wrw_reorder
  import wrw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // COMPLETION BEATS
  input  logic                      cpl_valid,
  input  logic [TAG_BITS-1:0]       cpl_tag,
  input  logic                      cpl_beat,
  input  logic [255:0]              cpl_data,

  // ISSUE RECORDS
  input  logic                      iss_valid,
  input  logic [TAG_BITS-1:0]       iss_tag,
  input  logic [QID_BITS-1:0]       iss_qid,

  // RELEASES AND FREED TAGS
  output logic                      rel_valid,
  output logic [QID_BITS-1:0]       rel_qid,
  output logic                      rel_free,

  // CONFIGURATION READ RESPONSES
  input  logic                      cfgrsp_valid,
  output logic                      cfgrsp_ready,
  input  logic [55:0]               cfgrsp_data,

  // WQE PORT
  output logic                      wqe_valid,
  input  logic                      wqe_ready,
  output logic [255:0]              wqe_data,
  output logic [QID_BITS-1:0]       wqe_qid,
  output logic                      wqe_last,
  output logic                      wqe_cfg,

  // BIST
  input  logic                      bist_run,
  output logic                      bist_done,
  output logic [15:0]               bist_fail,
  output logic                      bist_idle,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [REORDER_CHAINS-1:0] scan_in,
  output logic [REORDER_CHAINS-1:0] scan_out
);


  // An entry freed by a push holds a new beat five cycles later (credit count, read issue, macro read, capture,
  // FIFO write). Reads take credits in pairs, so six entries keep the port moving one beat a cycle.
  localparam int FIFO_DEPTH = 6;
  localparam logic [FIFO_DEPTH-1:0] ODD_ENTRIES = {FIFO_DEPTH/2{2'b10}};

  // PORT REGISTERS
  logic                reset;
  logic                rst_n_q;
  logic                cpl_valid_q;
  logic [TAG_BITS-1:0] cpl_tag_q;
  logic                cpl_beat_q;
  logic [255:0]        cpl_data_q;
  logic                iss_valid_q;
  logic [TAG_BITS-1:0] iss_tag_q;
  logic [QID_BITS-1:0] iss_qid_q;
  logic                cfgrsp_valid_q;
  logic [55:0]         cfgrsp_data_q;
  logic                bist_run_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  assign reset = !rst_n_q;

  always_ff @(posedge clk)
    if (reset) begin
      cpl_valid_q <= 1'b0;
      iss_valid_q <= 1'b0;
      cfgrsp_valid_q <= 1'b0;
      bist_run_q <= 1'b0;
    end else begin
      cpl_valid_q <= cpl_valid;
      iss_valid_q <= iss_valid;
      cfgrsp_valid_q <= cfgrsp_valid;
      bist_run_q <= bist_run;
    end

  always_ff @(posedge clk) begin
    cpl_tag_q <= cpl_tag;
    cpl_beat_q <= cpl_beat;
    cpl_data_q <= cpl_data;
    iss_tag_q <= iss_tag;
    iss_qid_q <= iss_qid;
    cfgrsp_data_q <= cfgrsp_data;
  end

  // SLOT WRITE
  logic [3:0]   write_enable;              // one per row group {tag[7], beat}
  logic [6:0]   write_address;
  logic [255:0] write_data;

  always_ff @(posedge clk)
    if (reset)
      write_enable <= '0;
    else
      for (int group = 0; group < 4; group++)
        write_enable[group] <= cpl_valid_q && {cpl_tag_q[7], cpl_beat_q} == 2'(group);

  always_ff @(posedge clk) begin
    write_address <= cpl_tag_q[6:0];
    write_data <= cpl_data_q;
  end

  // SLOT STATE
  logic [TAGS-1:0]                allocated;
  logic [TAGS-1:0]                beat0_in;
  logic [TAGS-1:0]                beat1_in;
  logic [TAGS-1:0][QID_BITS-1:0]  slot_qid;
  logic [TAG_BITS-1:0]            head;
  logic                           second_pending;   // beat 0 of the head slot read, beat 1 next

  // The flags of eight slots share a gate, which opens for an issue record, a beat or the release of any of
  // them. Each flag keeps its own set and clear, since the gate also opens for the other seven slots.
  for (genvar group = 0; group < TAGS / 8; group++) begin : g_slot_flags
    logic       flag_clk;
    logic [7:0] group_allocated;
    logic [7:0] group_beat0_in;
    logic [7:0] group_beat1_in;

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (second_pending && head[TAG_BITS-1:3] == (TAG_BITS-3)'(group))
                    || (iss_valid_q && iss_tag_q[TAG_BITS-1:3] == (TAG_BITS-3)'(group))
                    || (cpl_valid_q && cpl_tag_q[TAG_BITS-1:3] == (TAG_BITS-3)'(group))),
      .test_enable (scan_en),
      .clk_gated   (flag_clk)
    );

    always_ff @(posedge flag_clk)
      if (reset) begin
        group_allocated <= '0;
        group_beat0_in <= '0;
        group_beat1_in <= '0;
      end else begin
        for (int slot = 0; slot < 8; slot++) begin
          if (second_pending && head == TAG_BITS'(8 * group + slot)) begin
            group_allocated[slot] <= 1'b0;
            group_beat0_in[slot] <= 1'b0;
            group_beat1_in[slot] <= 1'b0;
          end
          if (iss_valid_q && iss_tag_q == TAG_BITS'(8 * group + slot))
            group_allocated[slot] <= 1'b1;
          if (cpl_valid_q && !cpl_beat_q && cpl_tag_q == TAG_BITS'(8 * group + slot))
            group_beat0_in[slot] <= 1'b1;
          if (cpl_valid_q && cpl_beat_q && cpl_tag_q == TAG_BITS'(8 * group + slot))
            group_beat1_in[slot] <= 1'b1;
        end
      end

    assign allocated[8*group +: 8] = group_allocated;
    assign beat0_in[8*group +: 8] = group_beat0_in;
    assign beat1_in[8*group +: 8] = group_beat1_in;
  end

  // Each slot's queue loads only with its own issue record.
  for (genvar slot = 0; slot < TAGS; slot++) begin : g_slot_qid
    logic                qid_clk;
    logic [QID_BITS-1:0] qid;

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (iss_valid_q && iss_tag_q == TAG_BITS'(slot)),
      .test_enable (scan_en),
      .clk_gated   (qid_clk)
    );

    always_ff @(posedge qid_clk)
      qid <= iss_qid_q;

    assign slot_qid[slot] = qid;
  end

  // RELEASE HEAD
  logic [TAGS-1:0] slot_full;
  logic [3:0]      credits_used;           // FIFO entries held or promised to reads in flight
  logic            read_first;
  logic            bist_hold;

  assign slot_full = allocated & beat0_in & beat1_in;
  assign read_first = !second_pending && slot_full[head] && credits_used <= 4'(FIFO_DEPTH - 2)
                      && !bist_hold;

  always_ff @(posedge clk)
    if (reset) begin
      head <= '0;
      second_pending <= 1'b0;
      rel_free <= 1'b0;
    end else begin
      second_pending <= read_first;
      rel_free <= second_pending;
      if (second_pending)
        head <= head + 1'b1;
    end

  // SLOT READ
  logic [3:0]          read_enable;        // one per row group
  logic [6:0]          read_address;
  logic                read_last;
  logic [QID_BITS-1:0] read_qid;

  always_ff @(posedge clk)
    if (reset)
      read_enable <= '0;
    else
      for (int group = 0; group < 4; group++)
        read_enable[group] <= (read_first || second_pending) && {head[7], second_pending} == 2'(group);

  always_ff @(posedge clk) begin
    read_address <= head[6:0];
    read_last <= second_pending;
    read_qid <= slot_qid[head];
  end

  // READ PIPELINE
  // The wrapper's rdata holds the word two cycles after the read, so the group, queue and last flag follow it
  // by two stages. The last flag serves only the FIFO's parity check, so the netlist has no flops for it.
  logic [3:0]          fetch_group_1;
  logic [3:0]          fetch_group_2;
  logic                fetch_last_1;
  logic                fetch_last_2;
  logic [QID_BITS-1:0] fetch_qid_1;
  logic [QID_BITS-1:0] fetch_qid_2;
  logic                fetch_valid;
  logic [255:0]        fetch_data;
  logic [15:0][63:0]   slot_rdata;         // index 4c + g

  always_ff @(posedge clk)
    if (reset) begin
      fetch_group_1 <= '0;
      fetch_group_2 <= '0;
    end else begin
      fetch_group_1 <= read_enable;
      fetch_group_2 <= fetch_group_1;
    end

  always_ff @(posedge clk) begin
    fetch_last_1 <= read_last;
    fetch_last_2 <= fetch_last_1;
    fetch_qid_1 <= read_qid;
    fetch_qid_2 <= fetch_qid_1;
  end

  assign fetch_valid = |fetch_group_2;

  always_comb
    for (int column = 0; column < 4; column++) begin
      fetch_data[64*column +: 64] = '0;
      for (int group = 0; group < 4; group++)
        fetch_data[64*column +: 64] |= slot_rdata[4*column + group] & {64{fetch_group_2[group]}};
    end

  // SLOT MEMORIES
  logic              bist_sel;
  logic              bist_ren;
  logic              bist_wen;
  logic [6:0]        bist_address;
  logic [63:0]       bist_wdata;

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar g = 0; g < 4; g++) begin : g_group
      wrw_mem_128x64 u_slot (
        .clk        (clk),
        .scan_en    (scan_en),
        .bist_sel   (bist_sel),
        .func_ren   (read_enable[g]),
        .func_raddr (read_address),
        .func_wen   (write_enable[g]),
        .func_waddr (write_address),
        .func_wdata (write_data[64*c +: 64]),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_address),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_address),
        .bist_wdata (bist_wdata),
        .rdata      (slot_rdata[4*c + g])
      );
    end
  end

  // BEAT FIFO
  logic [FIFO_DEPTH-1:0][255:0]         fifo_data;
  logic [FIFO_DEPTH-1:0][QID_BITS-1:0]  fifo_qid;
  logic [FIFO_DEPTH-1:0]                fifo_write_select;   // one-hot write and read pointers
  logic [FIFO_DEPTH-1:0]                fifo_read_select;
  logic [3:0]                           fifo_count;
  logic [255:0]                         fifo_head_data;
  logic [QID_BITS-1:0]                  fifo_head_qid;
  logic                                 fifo_head_last;
  logic                                 push_beat;

  // An entry has no reset term in its enable. Loading it in reset would change wqe_data and wqe_qid, which show
  // entry 0 while the port is idle after a reset.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
    logic                entry_clk;
    logic [255:0]        data;
    logic [QID_BITS-1:0] qid;

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_valid && fifo_write_select[entry]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fetch_data;
      qid <= fetch_qid_2;
    end

    assign fifo_data[entry] = data;
    assign fifo_qid[entry] = qid;
  end

  always_comb begin
    fifo_head_data = '0;
    fifo_head_qid = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      fifo_head_data |= fifo_data[entry] & {256{fifo_read_select[entry]}};
      fifo_head_qid |= fifo_qid[entry] & {QID_BITS{fifo_read_select[entry]}};
    end
  end

  // Both beats of a slot are fetched on consecutive cycles and both pointers start at entry 0, so every odd
  // entry holds a beat 1.
  assign fifo_head_last = |(fifo_read_select & ODD_ENTRIES);

  always_ff @(posedge clk)
    if (reset) begin
      fifo_write_select <= FIFO_DEPTH'(1);
      fifo_read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      credits_used <= '0;
    end else begin
      if (fetch_valid)
        fifo_write_select <= {fifo_write_select[FIFO_DEPTH-2:0], fifo_write_select[FIFO_DEPTH-1]};
      if (push_beat)
        fifo_read_select <= {fifo_read_select[FIFO_DEPTH-2:0], fifo_read_select[FIFO_DEPTH-1]};
      fifo_count <= fifo_count + 4'(fetch_valid) - 4'(push_beat);
      credits_used <= credits_used + (read_first ? 4'd2 : 4'd0) - 4'(push_beat);
    end

  // CONFIGURATION RESPONSES
  // cfgrsp_ready leaves a flop, so a response can arrive on the edge after it falls: two entries take both.
  logic                 cfgrsp_ready_seen;  // cfgrsp_ready as the sender saw it on the last edge
  logic                 cfg_taken;
  logic [1:0][55:0]     cfg_data;
  logic                 cfg_write_pointer;
  logic                 cfg_read_pointer;
  logic [1:0]           cfg_count;
  logic [1:0]           cfg_count_next;
  logic                 push_cfg;

  assign cfg_taken = cfgrsp_valid_q && cfgrsp_ready_seen;
  assign cfg_count_next = cfg_count + 2'(cfg_taken) - 2'(push_cfg);

  for (genvar entry = 0; entry < 2; entry++) begin : g_cfg_entry
    logic        entry_clk;
    logic [55:0] data;

    wrw_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_taken && cfg_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= cfgrsp_data_q;

    assign cfg_data[entry] = data;
  end

  always_ff @(posedge clk)
    if (reset) begin
      cfgrsp_ready <= 1'b0;
      cfgrsp_ready_seen <= 1'b0;
      cfg_write_pointer <= 1'b0;
      cfg_read_pointer <= 1'b0;
      cfg_count <= '0;
    end else begin
      cfgrsp_ready <= cfg_count_next == 2'd0 && !bist_hold;
      cfgrsp_ready_seen <= cfgrsp_ready;
      if (cfg_taken)
        cfg_write_pointer <= !cfg_write_pointer;
      if (push_cfg)
        cfg_read_pointer <= !cfg_read_pointer;
      cfg_count <= cfg_count_next;
    end

  // OUTPUT PUSH
  // A response goes only between WQEs, and after a BIST request only the second beat of a started WQE goes.
  logic                inside_wqe;
  logic                skid_valid;
  logic                push;
  logic                push_sequence;       // alternates with every pushed beat
  logic [255:0]        push_data;
  logic [QID_BITS-1:0] push_qid;
  logic                push_last;

  assign push_cfg = !skid_valid && !inside_wqe && cfg_count != 2'd0 && !bist_hold;
  assign push_beat = !skid_valid && !push_cfg && fifo_count != 4'd0 && (inside_wqe || !bist_hold);
  assign push = push_cfg || push_beat;
  assign push_data = push_cfg ? {200'd0, cfg_data[cfg_read_pointer]} : fifo_head_data;
  assign push_qid = push_cfg ? '0 : fifo_head_qid;
  assign push_last = push_cfg || push_beat && fifo_head_last;

  always_ff @(posedge clk)
    if (reset) begin
      inside_wqe <= 1'b0;
      push_sequence <= 1'b0;
    end else begin
      if (push_beat)
        inside_wqe <= !push_last;
      if (push)
        push_sequence <= !push_sequence;
    end

  // OUTPUT BUFFER
  // wqe_ready drives only the load enables of these two entries. Upstream logic sees skid_valid instead and
  // pushes only while the skid entry is free.
  logic                skid_sequence;
  logic                wqe_sequence;
  logic [255:0]        skid_data;
  logic [QID_BITS-1:0] skid_qid;
  logic                skid_last;
  logic                skid_cfg;

  always_ff @(posedge clk)
    if (reset)
      skid_valid <= 1'b0;
    else if (wqe_ready)
      skid_valid <= 1'b0;
    else if (push && wqe_valid)
      skid_valid <= 1'b1;

  always_ff @(posedge clk)
    if (push) begin
      skid_data <= push_data;
      skid_qid <= push_qid;
      skid_last <= push_last;
      skid_cfg <= push_cfg;
      skid_sequence <= push_sequence;
    end

  always_ff @(posedge clk)
    if (reset)
      wqe_valid <= 1'b0;
    else if (wqe_ready || !wqe_valid)
      wqe_valid <= skid_valid || push;

  always_ff @(posedge clk)
    if (wqe_ready || !wqe_valid) begin
      if (skid_valid) begin
        wqe_data <= skid_data;
        wqe_qid <= skid_qid;
        wqe_last <= skid_last;
        wqe_cfg <= skid_cfg;
        wqe_sequence <= skid_sequence;
      end else begin
        wqe_data <= push_data;
        wqe_qid <= push_qid;
        wqe_last <= push_last;
        wqe_cfg <= push_cfg;
        wqe_sequence <= push_sequence;
      end
    end

  // RELEASE REPORT
  // A transfer is seen one cycle late, when the output register has emptied or shows the next sequence bit.
  logic                shown_valid;
  logic                shown_sequence;
  logic                shown_last;
  logic                shown_cfg;
  logic [QID_BITS-1:0] shown_qid;
  logic                shown_taken;

  assign shown_taken = shown_valid && (!wqe_valid || wqe_sequence != shown_sequence);

  always_ff @(posedge clk)
    if (reset) begin
      shown_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      shown_valid <= wqe_valid;
      rel_valid <= shown_taken && shown_last && !shown_cfg;
    end

  always_ff @(posedge clk) begin
    shown_sequence <= wqe_sequence;
    shown_last <= wqe_last;
    shown_cfg <= wqe_cfg;
    shown_qid <= wqe_qid;
    rel_qid <= shown_qid;
  end

  // BIST
  logic port_quiet;

  assign port_quiet = !wqe_valid && !skid_valid && !inside_wqe && !second_pending
                      && read_enable == '0 && fetch_group_1 == '0 && !fetch_valid;

  wrw_reorder_bist u_bist (
    .clk          (clk),
    .reset        (reset),
    .bist_run     (bist_run_q),
    .port_quiet   (port_quiet),
    .rdata        (slot_rdata),
    .bist_hold    (bist_hold),
    .bist_sel     (bist_sel),
    .bist_ren     (bist_ren),
    .bist_wen     (bist_wen),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always_ff @(posedge clk)
    if (reset)
      bist_idle <= 1'b0;
    else
      bist_idle <= allocated == '0 && !iss_valid_q && credits_used == '0 && !wqe_valid && !skid_valid
                   && cfg_count == 2'd0 && !cfg_taken;

  // SCAN
  assign scan_out = '0;

  // CHECKS
  // The port's rst_n joins the registered one, so no check runs on the state left from before the first reset.
  always_ff @(posedge clk)
    if (rst_n && !reset) begin
      if (iss_valid_q)
        assert (!allocated[iss_tag_q]);
      if (cpl_valid_q)
        assert (allocated[cpl_tag_q] && !(cpl_beat_q ? beat1_in[cpl_tag_q] : beat0_in[cpl_tag_q]));
      if (fetch_valid) begin
        assert (fifo_count != 4'(FIFO_DEPTH));
        assert (fetch_last_2 == |(fifo_write_select & ODD_ENTRIES));
      end
      if (cfg_taken)
        assert (cfg_count != 2'd2);
    end

endmodule
