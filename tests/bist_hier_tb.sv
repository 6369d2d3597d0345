// BIST run through the test access port on the whole hierarchy's netlists, from the resets to the return to service.
`timescale 1ns/1ps

module bist_hier_tb;

  localparam realtime CLK_PERIOD = 0.952;
  localparam realtime TCK_PERIOD = 20.0;     // 50 MHz, the fastest tck

  // TAP AND BIST
  localparam logic [31:0] IDCODE = 32'h1057_2001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam int          STATUS_BITS = 40;
  localparam int          RUNNING = 1;
  localparam int          DONE = 2;
  localparam int          PASSED = 3;
  localparam int          RESET_CYCLES = 12;         // rst_n low, at least 8
  localparam int          TRST_PERIODS = 2;
  localparam int          CLEAR_WAIT_CYCLES = 300;   // rst_n high to the request
  localparam int          DRAIN_CYCLES = 8;          // Update-DR to db_ready low
  localparam int          MARCH_CYCLES = 10 * 256;   // March C- of the lane tables
  localparam int          WAIT_CORE_CYCLES = 2700;   // Update-DR to done, from an idle walker
  localparam int          STATUS_LAG_TCK = 8;
  localparam int          POLL_TCK = 8;              // one 4-bit scan of BIST_STATUS
  localparam int          OPEN_CYCLES = 400;         // rst_n high to db_ready high

  // PLANTED FAULTS
  // Read data bit 0 of one lane memory and one reorder memory is stuck at 1, through the models' fault flop.
  localparam int PLANT_LANE = 3;
  localparam int PLANT_LANE_MEMORY = 1;    // bank 0 state table
  localparam int PLANT_COLUMN = 2;
  localparam int PLANT_GROUP = 1;

  // DESIGN PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         db_ready;
  logic         cpl_ready;
  logic         rreq_valid;
  logic [95:0]  rreq_data;
  logic         wqe_valid;
  logic [255:0] wqe_data;
  logic [10:0]  wqe_qid;
  logic         wqe_last;
  logic         wqe_cfg;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic [53:0]  scan_out;

  // Functional inputs are idle and the ready inputs high, as at a tester with no traffic.
  wrw_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .db_valid   (1'b0),
    .db_ready   (db_ready),
    .db_data    ('0),
    .cpl_valid  (1'b0),
    .cpl_ready  (cpl_ready),
    .cpl_tag    ('0),
    .cpl_beat   (1'b0),
    .cpl_data   ('0),
    .cpl_idle   (1'b1),
    .rreq_valid (rreq_valid),
    .rreq_ready (1'b1),
    .rreq_data  (rreq_data),
    .wqe_valid  (wqe_valid),
    .wqe_ready  (1'b1),
    .wqe_data   (wqe_data),
    .wqe_qid    (wqe_qid),
    .wqe_last   (wqe_last),
    .wqe_cfg    (wqe_cfg),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // CLOCKS AND COUNTS
  longint core_cycle = 0;
  longint tck_cycle = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  always @(posedge tck)
    tck_cycle++;

  // RESULTS
  int failures = 0;
  string case_name = "run";

  function automatic void fail(string message);
    failures++;
    $display("BIST HIER FAIL: %s: %s", case_name, message);
    $error("%s", message);
  endfunction

  // STATUS BITS
  function automatic string memory_name(int flag);
    string lane_memories[5] = '{"u_qtab.u_bank0_ptr", "u_qtab.u_bank0_state", "u_qtab.u_bank1_ptr",
                                "u_qtab.u_bank1_state", "u_ort.u_table"};
    if (flag >= 4 && flag < 24)
      return $sformatf("u_lane%0d.%s.u_macro", (flag - 4) / 5, lane_memories[(flag - 4) % 5]);
    if (flag >= 24 && flag < 40)
      return $sformatf("u_reorder.g_column[%0d].g_group[%0d].u_slot.u_macro", (flag - 24) / 4, (flag - 24) % 4);
    return "no memory";
  endfunction

  function automatic string flag_list(logic [STATUS_BITS-1:0] status);
    string text;
    text = "";
    for (int flag = 4; flag < STATUS_BITS; flag++)
      if (status[flag] === 1'b1)
        text = {text, $sformatf(" %s (bit %0d)", memory_name(flag), flag)};
    return text.len() == 0 ? " none" : text;
  endfunction

  // TAP STEPS
  // tms and tdi change just after a falling edge of tck, and tdo is taken at the rising edge. The counts
  // are kept at the rising edges that leave Capture-DR and Update-DR, where the TAP acts.
  longint edge_core = 0;
  longint edge_tck = 0;
  longint capture_core = 0;
  longint capture_tck = 0;
  longint update_core = 0;
  longint update_tck = 0;

  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    edge_core = core_cycle;
    edge_tck = tck_cycle;
    tdo_value = tdo;
    @(negedge tck);
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    clock_tap(tms_value, 1'b0, ignored);
  endtask

  // From Run-Test/Idle: Select-DR, Select-IR, Capture-IR, Shift-IR; four bits with tms high on the last
  // (Exit1-IR); Update-IR; Run-Test/Idle.
  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++)
      clock_tap(index == 3, code[index], captured[index]);
    move(1'b1);
    move(1'b0);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b while %b was loaded", captured, code));
  endtask

  // From Run-Test/Idle: Select-DR, Capture-DR, Shift-DR; the bits with tms high on the last (Exit1-DR);
  // Update-DR; Run-Test/Idle. The counts are taken at the edges that leave Capture-DR and Update-DR.
  task automatic scan_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    capture_core = edge_core;
    capture_tck = edge_tck;
    for (int index = 0; index < length; index++) begin
      clock_tap(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    move(1'b1);
    move(1'b0);
    update_core = edge_core;
    update_tck = edge_tck;
  endtask

  task automatic read_status(input int length, output logic [STATUS_BITS-1:0] status);
    logic [63:0] value;
    scan_data(length, 64'd0, value);
    status = value[STATUS_BITS-1:0];
    for (int index = 0; index < length; index++)
      if ($isunknown(status[index]))
        fail($sformatf("BIST_STATUS bit %0d reads %b", index, status[index]));
  endtask

  // PORT WATCH
  // From the first core reset on, no read or WQE is offered, since no doorbell is given. Once the request
  // has crossed, db_ready stays low, and cpl_ready stays low from its fall to the next core reset.
  bit     watching = 1'b0;
  bit     in_bist = 1'b0;
  bit     march_seen = 1'b0;
  longint run_core = 0;                  // edge that leaves Update-DR with the request
  longint cpl_ready_core = 0;            // edge at which cpl_ready falls

  // The count is the number of clk edges so far, and the ports are sampled as they were before this edge.
  always @(posedge clk) begin
    core_cycle++;
    if (watching) begin
      if (rreq_valid !== 1'b0 || wqe_valid !== 1'b0)
        fail($sformatf("rreq_valid %b, wqe_valid %b with no doorbell given", rreq_valid, wqe_valid));
      if (in_bist && core_cycle > run_core + DRAIN_CYCLES && db_ready !== 1'b0)
        fail("db_ready high during BIST");
      if (march_seen && cpl_ready !== 1'b0)
        fail("cpl_ready high after the march began");
      if (cpl_ready === 1'b1)
        cpl_ready_core = core_cycle;
      else if (in_bist)
        march_seen = 1'b1;
    end
  end

  // CORE RESET
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RUN
  logic [STATUS_BITS-1:0] expected;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] later;
  logic [63:0]            value;
  bit                     planted;
  bit                     poll;
  bit                     running_seen;
  int                     lane_flag;
  int                     reorder_flag;
  longint                 limit_core;
  longint                 rise_core;
  longint                 run_tck;
  longint                 done_core;
  longint                 done_tck;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    planted = $test$plusargs("plant");
    poll = !$test$plusargs("wait");
    lane_flag = 4 + 5 * PLANT_LANE + PLANT_LANE_MEMORY;
    reorder_flag = 24 + 4 * PLANT_COLUMN + PLANT_GROUP;
    void'($value$plusargs("expect_lane_flag=%d", lane_flag));
    expected = '0;
    expected[DONE] = 1'b1;
    if (planted) begin
      expected[lane_flag] = 1'b1;
      expected[reorder_flag] = 1'b1;
      force dut.u_lane3.\u_qtab.u_bank0_state.u_macro .faulty = 1'b1;
      force dut.u_reorder.\g_column[2].g_group[1].u_slot.u_macro .faulty = 1'b1;
    end else begin
      expected[PASSED] = 1'b1;
    end

    // RESETS
    // Both resets fall just after time 0, so that each has an edge from any start state, with tms high.
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (TRST_PERIODS + 1)
      @(negedge tck);
    rst_n = 1'b1;
    rise_core = core_cycle;
    #2;
    trst_n = 1'b1;
    watching = 1'b1;
    @(negedge tck);
    #1;

    // QUEUE-TABLE CLEAR
    move(1'b0);
    while (core_cycle < rise_core + CLEAR_WAIT_CYCLES)
      move(1'b0);

    // IDCODE
    scan_data(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %h", value[31:0]));

    // REQUEST
    load_instruction(IR_BIST_CTRL);
    scan_data(1, 64'd1, value);
    if (value[0] !== 1'b0)
      fail($sformatf("BIST_CTRL captured %b", value[0]));
    in_bist = 1'b1;
    run_core = update_core;
    run_tck = update_tck;
    $display("bist_hier: %s: Update-DR of BIST_CTRL at core cycle %0d, tck period %0d", case_name, run_core, run_tck);

    // WAIT AND READ
    // Either 4-bit scans from the request on, which measure the run, or the whole wait and one full read.
    // Polled, running must show before done, and done within the wait plus the status lag and one scan.
    load_instruction(IR_BIST_STATUS);
    limit_core = run_core + WAIT_CORE_CYCLES + longint'((STATUS_LAG_TCK + POLL_TCK) * TCK_PERIOD / CLK_PERIOD);
    running_seen = 1'b0;
    if (poll) begin
      status = '0;
      while (status[DONE] !== 1'b1 && core_cycle < run_core + 2 * WAIT_CORE_CYCLES) begin
        read_status(4, status);
        if (status[RUNNING] === 1'b1 && status[DONE] === 1'b0)
          running_seen = 1'b1;
      end
    end else begin
      while (core_cycle < run_core + WAIT_CORE_CYCLES)
        move(1'b0);
      repeat (STATUS_LAG_TCK)
        move(1'b0);
      read_status(STATUS_BITS, status);
    end
    done_core = capture_core;
    done_tck = capture_tck;
    if (status[DONE] !== 1'b1) begin
      fail($sformatf("BIST not done %0d core cycles after the request, BIST_STATUS %h", done_core - run_core, status));
    end else begin
      $display("bist_hier: %s: cpl_ready fell %0d core cycles after the request", case_name, cpl_ready_core - run_core);
      $display("bist_hier: %s: done in the capture %0d core cycles, %0d tck periods after the request",
               case_name, done_core - run_core, done_tck - run_tck);
      if (poll && !running_seen)
        fail("no capture showed running before done");
      if (poll && done_core > limit_core)
        fail($sformatf("done seen %0d core cycles after the request, later than %0d", done_core - run_core,
                       limit_core - run_core));
      if (done_core - cpl_ready_core < MARCH_CYCLES)
        fail($sformatf("done seen %0d core cycles after cpl_ready fell, shorter than a March C- of %0d",
                       done_core - cpl_ready_core, MARCH_CYCLES));
    end
    if (poll)
      read_status(STATUS_BITS, status);
    $display("bist_hier: %s: BIST_STATUS %h, failing:%s", case_name, status, flag_list(status));
    if (status !== expected)
      fail($sformatf("status flags%s, expected%s; BIST_STATUS %h, expected %h", flag_list(status), flag_list(expected),
                     status, expected));
    if (db_ready !== 1'b0 || cpl_ready !== 1'b0 || rreq_valid !== 1'b0 || wqe_valid !== 1'b0)
      fail("a functional port is open after done");

    // A LATER REQUEST IS IGNORED
    load_instruction(IR_BIST_CTRL);
    scan_data(1, 64'd1, value);
    load_instruction(IR_BIST_STATUS);
    repeat (30)
      move(1'b0);
    read_status(STATUS_BITS, later);
    if (later !== status)
      fail($sformatf("a second request changed BIST_STATUS from %h to %h", status, later));

    // BACK TO SERVICE
    in_bist = 1'b0;
    march_seen = 1'b0;
    core_reset();
    limit_core = core_cycle + OPEN_CYCLES;
    while (db_ready !== 1'b1 && core_cycle < limit_core)
      @(posedge clk);
    if (db_ready !== 1'b1 || cpl_ready !== 1'b1)
      fail($sformatf("walker not open %0d core cycles after the core reset", OPEN_CYCLES));
    @(negedge tck);
    #1;
    repeat (STATUS_LAG_TCK)
      move(1'b0);
    read_status(STATUS_BITS, status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS %h after the core reset, expected zero", status));

    if (failures == 0)
      $display("BIST HIER PASS: %s: BIST_STATUS %h in %0d core cycles (%0d tck periods), run ended at core cycle %0d",
               case_name, expected, done_core - run_core, done_tck - run_tck, core_cycle);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * 20000);
    fail("watchdog: the run did not end within 20,000 core cycles");
    $finish;
  end

endmodule
