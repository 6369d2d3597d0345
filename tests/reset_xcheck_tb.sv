// Four-state reset check: from unknown flops and memories, every control output of one level is known once its resets act.
`timescale 1ns/1ps

module reset_xcheck_tb;

  // wrw_top, wrw_lane or wrw_reorder
  parameter string LEVEL = "wrw_top";

  localparam realtime CLK_PERIOD = 0.952;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;       // shortest rst_n pulse
  localparam int EFFECT_EDGES = 4;       // from power-up to known outputs
  localparam int RUN_CYCLES = 1000;      // checked after rst_n rises
  localparam int CONTROLS = 8;

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // READY INPUTS
  // Ready is low for the first half of the run, so that a valid register that lost its reset holds its
  // unknown state, and high for the second half.
  logic ready = 1'b0;

  // RESETS AND TAP
  // At power-up rst_n has no falling edge for the synchronizer's asynchronous set, so it takes effect one
  // edge later than after a fall.
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] on_tck;           // change on tck, checked from the first falling edge in reset
  logic [CONTROLS-1:0] from_release;     // checked from the rise of rst_n, the others from its effect
  logic                opened;           // the level has finished its start after reset
  string               names[$];

  // LEVELS
  // Data inputs are unknown and every valid is low, as after a reset of the sender.
  if (LEVEL == "wrw_top") begin : top
    logic db_ready;
    logic cpl_ready;
    logic rreq_valid;
    logic wqe_valid;
    logic wqe_last;
    logic wqe_cfg;
    logic tdo;

    wrw_top dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .db_valid   (1'b0),
      .db_ready   (db_ready),
      .db_data    ('x),
      .cpl_valid  (1'b0),
      .cpl_ready  (cpl_ready),
      .cpl_tag    ('x),
      .cpl_beat   (1'bx),
      .cpl_data   ('x),
      .cpl_idle   (1'b1),
      .rreq_valid (rreq_valid),
      .rreq_ready (ready),
      .rreq_data  (),
      .wqe_valid  (wqe_valid),
      .wqe_ready  (ready),
      .wqe_data   (),
      .wqe_qid    (),
      .wqe_last   (wqe_last),
      .wqe_cfg    (wqe_cfg),
      .tck        (tck),
      .tms        (tms),
      .tdi        (1'bx),
      .tdo        (tdo),
      .trst_n     (trst_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    ('x),
      .scan_out   ()
    );

    assign control = {1'b0, tdo, wqe_cfg, wqe_last, wqe_valid, rreq_valid, cpl_ready, db_ready};
    assign on_tck = 8'b0100_0000;
    assign from_release = 8'b0011_0000;
    assign opened = db_ready;
    initial names = {"db_ready", "cpl_ready", "rreq_valid", "wqe_valid", "wqe_last", "wqe_cfg", "tdo"};
  end else if (LEVEL == "wrw_lane") begin : lane
    logic dbl_ready;
    logic req_valid;
    logic bist_done;
    logic bist_cleared;

    wrw_lane dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .dbl_valid    (1'b0),
      .dbl_ready    (dbl_ready),
      .dbl_qidx     ('x),
      .dbl_addr     ('x),
      .dbl_count    ('x),
      .hdr_valid    (1'b0),
      .hdr_ridx     ('x),
      .hdr_next     ('x),
      .rel_valid    (1'b0),
      .rel_qidx     ('x),
      .req_valid    (req_valid),
      .req_ready    (ready),
      .req_addr     (),
      .req_qidx     (),
      .req_ridx     (),
      .cfg_quantum  (8'd16),
      .bist_run     (1'b0),
      .bist_done    (bist_done),
      .bist_fail    (),
      .bist_cleared (bist_cleared),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('x),
      .scan_out     ()
    );

    assign control = {4'b0, bist_cleared, bist_done, req_valid, dbl_ready};
    assign on_tck = '0;
    assign from_release = '0;
    assign opened = bist_cleared;
    initial names = {"dbl_ready", "req_valid", "bist_done", "bist_cleared"};
  end else if (LEVEL == "wrw_reorder") begin : reorder
    logic rel_valid;
    logic rel_free;
    logic cfgrsp_ready;
    logic wqe_valid;
    logic wqe_last;
    logic wqe_cfg;
    logic bist_done;
    logic bist_idle;

    wrw_reorder dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .cpl_valid    (1'b0),
      .cpl_tag      ('x),
      .cpl_beat     (1'bx),
      .cpl_data     ('x),
      .iss_valid    (1'b0),
      .iss_tag      ('x),
      .iss_qid      ('x),
      .rel_valid    (rel_valid),
      .rel_qid      (),
      .rel_free     (rel_free),
      .cfgrsp_valid (1'b0),
      .cfgrsp_ready (cfgrsp_ready),
      .cfgrsp_data  ('x),
      .wqe_valid    (wqe_valid),
      .wqe_ready    (ready),
      .wqe_data     (),
      .wqe_qid      (),
      .wqe_last     (wqe_last),
      .wqe_cfg      (wqe_cfg),
      .bist_run     (1'b0),
      .bist_done    (bist_done),
      .bist_fail    (),
      .bist_idle    (bist_idle),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('x),
      .scan_out     ()
    );

    // wqe_last and wqe_cfg go straight to the top's pins, where they are control outputs.
    assign control = {bist_idle, bist_done, wqe_cfg, wqe_last, wqe_valid, cfgrsp_ready, rel_free, rel_valid};
    assign on_tck = '0;
    assign from_release = 8'b0011_0000;
    assign opened = bist_idle;
    initial names = {"rel_valid", "rel_free", "cfgrsp_ready", "wqe_valid", "wqe_last", "wqe_cfg", "bist_done",
                     "bist_idle"};
  end else begin : no_level
    assign control = '0;
    assign on_tck = '0;
    assign from_release = '0;
    assign opened = 1'b0;
    initial $error("reset_xcheck_tb: no level named %s", LEVEL);
  end

  // RESET SEQUENCE
  // Both resets are low from power-up and each is held for its shortest time.
  logic [CONTROLS-1:0] armed = '0;
  logic                done = 1'b0;

  initial begin
    fork
      begin
        repeat (EFFECT_EDGES) @(posedge clk);
        armed = armed | ~on_tck & ~from_release;
      end
      begin
        @(negedge tck);
        #(TCK_PERIOD / 4);
        armed = armed | on_tck;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        armed = armed | from_release;
      end
      begin
        #(2 * TCK_PERIOD);
        trst_n = 1'b1;
        @(negedge tck);
        tms = 1'b0;
      end
    join
    repeat (RUN_CYCLES / 2) @(negedge clk);
    ready = 1'b1;
    repeat (RUN_CYCLES / 2) @(negedge clk);
    done = 1'b1;
  end

  // CHECK
  // Outputs are sampled in the middle of each clk cycle.
  longint cycle = 0;
  longint checked = 0;
  longint unknown_cycles = 0;
  longint first_unknown[CONTROLS];
  longint unknown_count[CONTROLS];
  longint open_cycle = -1;

  initial
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_count[index] = 0;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (armed != '0 && !done) begin
      checked <= checked + 1;
      if ($isunknown(control & armed))
        unknown_cycles <= unknown_cycles + 1;
      for (int index = 0; index < names.size(); index++)
        if (armed[index] && $isunknown(control[index])) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          unknown_count[index]++;
        end
      if (open_cycle < 0 && opened === 1'b1 && rst_n)
        open_cycle <= cycle;
    end

  // RESULT
  initial begin
    int failures;

    wait (done);
    failures = 0;
    $display("reset_xcheck: level %s, %0d cycles checked from the reset on", LEVEL, checked);
    for (int index = 0; index < names.size(); index++)
      if (unknown_count[index] != 0) begin
        $display("reset_xcheck: %s unknown in %0d cycles, first at cycle %0d", names[index],
                 unknown_count[index], first_unknown[index]);
        failures++;
      end
    if (names.size() == 0 || checked == 0) begin
      $display("reset_xcheck: nothing was checked");
      failures++;
    end
    if (open_cycle < 0) begin
      $display("reset_xcheck: the level did not open within %0d cycles of the reset", RUN_CYCLES);
      failures++;
    end else begin
      $display("reset_xcheck: opened at cycle %0d", open_cycle);
    end
    if (failures != 0)
      $error("RESET XCHECK FAIL: %s", LEVEL);
    else
      $display("RESET XCHECK PASS: %s", LEVEL);
    $finish;
  end

endmodule
