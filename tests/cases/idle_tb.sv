// Idle run of one level for its power, with the clock running, the reset released and no transfer offered.
`timescale 1ns/1ps

module idle_tb;

  // wrw_top, wrw_lane or wrw_reorder
  parameter string LEVEL = "wrw_lane";
  parameter int    PERIOD_PS = 952;
  parameter int    START_CYCLES = 400;      // time 0 to the start of the window
  parameter int    WINDOW_CYCLES = 2000;

  localparam realtime CLK_PERIOD = PERIOD_PS / 1000.0;
  localparam int      RESET_CYCLES = 8;     // shortest rst_n pulse
  localparam realtime TRST_TIME = 40.0;     // two periods of the fastest tck

  // CLOCK AND RESETS
  // tck stands still, so the TAP stays in Test-Logic-Reset once trst_n rises with tms high.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial #(TRST_TIME) trst_n = 1'b1;

  // LEVELS
  // Every valid is low, data inputs are zero and every ready input is high. scan_en and test_mode are low,
  // as in the functional mode.
  logic opened;      // the level has finished its start after reset
  logic busy;        // an output offers a transfer
  string open_name;

  if (LEVEL == "wrw_top") begin : wrw_top
    logic db_ready;
    logic rreq_valid;
    logic wqe_valid;

    wrw_top dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .db_valid   (1'b0),
      .db_ready   (db_ready),
      .db_data    ('0),
      .cpl_valid  (1'b0),
      .cpl_ready  (),
      .cpl_tag    ('0),
      .cpl_beat   (1'b0),
      .cpl_data   ('0),
      .cpl_idle   (1'b1),
      .rreq_valid (rreq_valid),
      .rreq_ready (1'b1),
      .rreq_data  (),
      .wqe_valid  (wqe_valid),
      .wqe_ready  (1'b1),
      .wqe_data   (),
      .wqe_qid    (),
      .wqe_last   (),
      .wqe_cfg    (),
      .tck        (1'b0),
      .tms        (1'b1),
      .tdi        (1'b0),
      .tdo        (),
      .trst_n     (trst_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    ('0),
      .scan_out   ()
    );

    assign opened = db_ready;
    assign busy = rreq_valid | wqe_valid;
    initial open_name = "db_ready";
  end else if (LEVEL == "wrw_lane") begin : wrw_lane
    logic req_valid;
    logic bist_cleared;

    wrw_lane dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .dbl_valid    (1'b0),
      .dbl_ready    (),
      .dbl_qidx     ('0),
      .dbl_addr     ('0),
      .dbl_count    ('0),
      .hdr_valid    (1'b0),
      .hdr_ridx     ('0),
      .hdr_next     ('0),
      .rel_valid    (1'b0),
      .rel_qidx     ('0),
      .req_valid    (req_valid),
      .req_ready    (1'b1),
      .req_addr     (),
      .req_qidx     (),
      .req_ridx     (),
      .cfg_quantum  (8'd16),
      .bist_run     (1'b0),
      .bist_done    (),
      .bist_fail    (),
      .bist_cleared (bist_cleared),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('0),
      .scan_out     ()
    );

    assign opened = bist_cleared;
    assign busy = req_valid;
    initial open_name = "bist_cleared";
  end else if (LEVEL == "wrw_reorder") begin : wrw_reorder
    logic rel_valid;
    logic wqe_valid;
    logic bist_idle;

    wrw_reorder dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .cpl_valid    (1'b0),
      .cpl_tag      ('0),
      .cpl_beat     (1'b0),
      .cpl_data     ('0),
      .iss_valid    (1'b0),
      .iss_tag      ('0),
      .iss_qid      ('0),
      .rel_valid    (rel_valid),
      .rel_qid      (),
      .rel_free     (),
      .cfgrsp_valid (1'b0),
      .cfgrsp_ready (),
      .cfgrsp_data  ('0),
      .wqe_valid    (wqe_valid),
      .wqe_ready    (1'b1),
      .wqe_data     (),
      .wqe_qid      (),
      .wqe_last     (),
      .wqe_cfg      (),
      .bist_run     (1'b0),
      .bist_done    (),
      .bist_fail    (),
      .bist_idle    (bist_idle),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      ('0),
      .scan_out     ()
    );

    assign opened = bist_idle;
    assign busy = rel_valid | wqe_valid;
    initial open_name = "bist_idle";
  end else begin : no_level
    assign opened = 1'b0;
    assign busy = 1'b0;
    initial $error("idle_tb: no level named %s", LEVEL);
  end

  // WINDOW
  // The simulator records activity from the window's start, given to it in ticks of 1 ps, to the end of
  // the run, so the run ends exactly at the window's end.
  logic   window = 1'b0;
  longint cycle = 0;
  longint open_cycle = -1;
  longint busy_cycles = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (open_cycle < 0 && rst_n && opened === 1'b1)
      open_cycle <= cycle;
    if (window && busy !== 1'b0)
      busy_cycles <= busy_cycles + 1;
  end

  initial begin
    #(START_CYCLES * CLK_PERIOD);
    if (opened !== 1'b1) begin
      $display("IDLE FAIL: %s: %s is %b at the start of the window, cycle %0d", LEVEL, open_name, opened,
               START_CYCLES);
      $fatal(1, "idle_tb: the level is not open");
    end
    $display("IDLE OPEN: %s: %s rose in cycle %0d", LEVEL, open_name, open_cycle);
    window = 1'b1;
    #(WINDOW_CYCLES * CLK_PERIOD);
    if (busy_cycles != 0) begin
      $display("IDLE FAIL: %s: an output offered a transfer in %0d cycles of the window", LEVEL, busy_cycles);
      $fatal(1, "idle_tb: the level was not idle");
    end
    $display("IDLE WINDOW: %s from %0d ps to %0d ps, %0d cycles of %0d ps", LEVEL, START_CYCLES * PERIOD_PS,
             (START_CYCLES + WINDOW_CYCLES) * PERIOD_PS, WINDOW_CYCLES, PERIOD_PS);
    $finish;
  end

endmodule
