// March C- engine for the sixteen slot memories, started once the WQE port has drained.
module wrw_reorder_bist (
  input  logic              clk,
  input  logic              reset,
  input  logic              bist_run,      // registered at the partition input
  input  logic              port_quiet,    // nothing on the WQE port, in flight or half sent
  input  logic [15:0][63:0] rdata,         // capture registers, index 4c + g
  output logic              bist_hold,     // no new WQE, response or slot read from here on
  output logic              bist_sel,
  output logic              bist_ren,
  output logic              bist_wen,
  output logic [6:0]        bist_address,
  output logic [63:0]       bist_wdata,
  output logic              bist_done,
  output logic [15:0]       bist_fail
);

  // DRAIN AND SWITCH
  always_ff @(posedge clk)
    if (reset) begin
      bist_hold <= 1'b0;
      bist_sel <= 1'b0;
    end else begin
      if (bist_run)
        bist_hold <= 1'b1;
      if (bist_hold && port_quiet)
        bist_sel <= 1'b1;
    end

  // MARCH SEQUENCE
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic [6:0] index;
  logic       write_step;                  // second operation of a read-write pair
  logic       sequence_done;
  logic       running;
  logic       paired;
  logic       descending;
  logic       step_write;
  logic       step_value;
  logic       address_done;
  logic       final_step;

  assign running = bist_sel && !sequence_done;
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign step_write = element == 3'd0 || write_step;
  assign step_value = write_step ? element == 3'd1 || element == 3'd3
                                  : element == 3'd2 || element == 3'd4;
  assign address_done = !paired || write_step;
  assign final_step = element == 3'd5 && index == 7'd127;

  always_ff @(posedge clk)
    if (reset) begin
      element <= 3'd0;
      index <= 7'd0;
      write_step <= 1'b0;
      sequence_done <= 1'b0;
    end else if (running) begin
      if (paired)
        write_step <= !write_step;
      if (address_done) begin
        index <= index + 7'd1;
        if (final_step)
          sequence_done <= 1'b1;
        else if (index == 7'd127)
          element <= element + 3'd1;
      end
    end

  // OPERATION REGISTERS
  logic value;

  always_ff @(posedge clk)
    if (reset) begin
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
    end else begin
      bist_ren <= running && !step_write;
      bist_wen <= running && step_write;
    end

  always_ff @(posedge clk) begin
    bist_address <= descending ? ~index : index;
    value <= step_value;
  end

  assign bist_wdata = {64{value}};

  // COMPARE
  // The capture register holds the word two cycles after the read, so the expected value follows the read
  // by two stages.
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic final_0;
  logic final_1;
  logic final_2;

  always_ff @(posedge clk)
    if (reset) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      final_0 <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
    end else begin
      check_1 <= bist_ren;
      check_2 <= check_1;
      final_0 <= running && final_step;
      final_1 <= final_0;
      final_2 <= final_1;
    end

  always_ff @(posedge clk) begin
    expect_1 <= value;
    expect_2 <= expect_1;
  end

  // RESULT
  always_ff @(posedge clk)
    if (reset) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      for (int memory = 0; memory < 16; memory++)
        if (check_2 && rdata[memory] != {64{expect_2}})
          bist_fail[memory] <= 1'b1;
      if (final_2)
        bist_done <= 1'b1;
    end

endmodule
