// Test access port driver of the testbench, with its own model of the TAP controller.
`timescale 1ns/1ps

module wrw_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  import wrw_ref_pkg::*;

  real half_ns = 10.0;
  tap_state_t state = TAP_RESET;
  bit quiet = 1'b0;
  bit checking = 1'b0;
  bit steady = 1'b0;
  logic tdo_after_fall = 1'b0;
  realtime update_time = 0.0;
  realtime capture_time = 0.0;
  event updated;

  // FREE-RUNNING TCK
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    // trst_n falls 100 ps in, ahead of the first tck edge, as an edge from any start.
    trst_n = 1'b1;
    #0.1 trst_n = 1'b0;
    forever #(half_ns) tck = !tck;
  end

  function void fail(string message);
    $display("BENCH FAIL tap: %s", message);
    $error("%s", message);
  endfunction

  // CONTROLLER MODEL
  // tdo must be low at every rising edge that follows a falling edge outside the shift states.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = TAP_RESET;
      steady = 1'b0;
    end else begin
      if (checking && quiet && tdo !== 1'b0)
        fail($sformatf("tdo high in state %s", state.name()));
      if (checking && steady && tdo !== tdo_after_fall)
        fail("tdo changed while tck was low");
      if (state == TAP_CAPTURE_DR)
        capture_time = $realtime;
      state = tap_next(state, tms);
    end
  end

  always @(negedge tck) begin
    quiet = trst_n && state != TAP_SHIFT_DR && state != TAP_SHIFT_IR;
    if (trst_n && state == TAP_UPDATE_DR) begin
      update_time = $realtime;
      -> updated;
    end
    #(1.0);
    tdo_after_fall = tdo;
    steady = trst_n;
  end

  // STEPS
  // Every task starts and ends just after a falling edge of tck.
  task automatic align();
    @(negedge tck);
  endtask

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic move(input bit tms_value);
    bit ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // RESETS
  // tms is high when trst_n rises and falls 2 ns later, so a scan can still
  // begin at the first rising edge of tck.
  task automatic pulse_trst(input int periods);
    #(3.0);
    tms = 1'b1;
    trst_n = 1'b0;
    #(2.0 * half_ns * periods);
    trst_n = 1'b1;
    checking = 1'b1;
    #(2.0);
  endtask

  task automatic release_trst();
    #(3.0);
    tms = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    #(2.0);
  endtask

  task automatic tms_reset();
    repeat (5) move(1'b1);
    if (state != TAP_RESET)
      fail($sformatf("five tms-high edges left the model in %s", state.name()));
  endtask

  // SCANS
  // Both scans start from Run-Test/Idle or Test-Logic-Reset and end in Run-Test/Idle.
  task automatic scan_ir(input logic [3:0] code);
    logic [3:0] captured;
    bit out;
    if (state == TAP_RESET)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], out);
      captured[index] = out;
    end
    move(1'b1);
    move(1'b0);
    if (captured != IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    if (state == TAP_RESET)
      move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shifts a data register in two parts with a stay in Pause-DR between them.
  task automatic scan_dr_paused(input int length, input int first, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    bit out;
    data_out = '0;
    if (state == TAP_RESET)
      move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == first - 1 || index == length - 1, data_in[index], out);
      data_out[index] = out;
      if (index == first - 1) begin
        repeat (3)
          move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Loads an instruction in two parts with a stay in Pause-IR between them.
  task automatic scan_ir_paused(input logic [3:0] code);
    logic [3:0] captured;
    bit out;
    if (state == TAP_RESET)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 1 || index == 3, code[index], out);
      captured[index] = out;
      if (index == 1) begin
        repeat (2)
          move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
    if (captured != IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  // INSTRUCTIONS
  task automatic check_idcode();
    logic [63:0] value;
    scan_dr(32, {random_word(), random_word()}, value);
    if (value[31:0] != IDCODE)
      fail($sformatf("IDCODE read %h", value[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {32'd0, random_word()};
    scan_ir(code);
    scan_dr(33, pattern, value);
    if (value[0] != 1'b0 || value[32:1] != pattern[31:0])
      fail($sformatf("instruction %b did not act as BYPASS: in %h out %h", code, pattern[31:0], value[32:0]));
  endtask

  // Requests a BIST run; BIST_CTRL must already be the instruction.
  task automatic bist_request();
    logic [63:0] value;
    scan_dr(1, 64'd1, value);
    if (value[0] != 1'b0)
      fail("BIST_CTRL captured 1");
  endtask

  // The same request in two parts: the bit is shifted in and the controller waits in Pause-DR, and
  // the second part goes on through Update-DR.
  task automatic park_bist_request();
    bit out;
    if (state == TAP_RESET)
      move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    step(1'b1, 1'b1, out);
    move(1'b0);
    if (out != 1'b0)
      fail("BIST_CTRL captured 1");
  endtask

  task automatic finish_bist_request();
    if (state != TAP_PAUSE_DR)
      fail($sformatf("a parked request finished from %s", state.name()));
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  // Reads the low bits of BIST_STATUS; BIST_STATUS must already be the instruction.
  task automatic bist_status(input int length, output logic [39:0] status);
    logic [63:0] value;
    scan_dr(length, 64'd0, value);
    status = value[39:0];
  endtask

endmodule
