// Scan shift through every chain of one level's stitched netlist: each scan_out must return its scan_in stream after the chain's length.
`timescale 1ns/1ps

module scan_flush_tb;

  // wrw_top, wrw_lane or wrw_reorder
  parameter string LEVEL = "wrw_lane";

  localparam realtime PERIOD = 5.0;
  localparam int MARGIN = 64;            // bits compared beyond the longest chain
  localparam int MAX_CHAINS = 54;
  localparam int CHAINS = LEVEL == "wrw_top" ? 54 : LEVEL == "wrw_lane" ? 10 : LEVEL == "wrw_reorder" ? 8 : 0;

  // SCAN PINS
  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // LEVELS
  // Functional inputs are held low and the resets high. The top's tck follows clk, so that every flop shifts.
  if (LEVEL == "wrw_top") begin : top
    wrw_top dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .db_valid   (1'b0),
      .db_ready   (),
      .db_data    ('0),
      .cpl_valid  (1'b0),
      .cpl_ready  (),
      .cpl_tag    ('0),
      .cpl_beat   (1'b0),
      .cpl_data   ('0),
      .cpl_idle   (1'b1),
      .rreq_valid (),
      .rreq_ready (1'b0),
      .rreq_data  (),
      .wqe_valid  (),
      .wqe_ready  (1'b0),
      .wqe_data   (),
      .wqe_qid    (),
      .wqe_last   (),
      .wqe_cfg    (),
      .tck        (clk),
      .tms        (1'b1),
      .tdi        (1'b0),
      .tdo        (),
      .trst_n     (1'b1),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[53:0]),
      .scan_out   (scan_out[53:0])
    );
  end else if (LEVEL == "wrw_lane") begin : lane
    wrw_lane dut (
      .clk          (clk),
      .rst_n        (1'b1),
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
      .req_valid    (),
      .req_ready    (1'b0),
      .req_addr     (),
      .req_qidx     (),
      .req_ridx     (),
      .cfg_quantum  (8'd16),
      .bist_run     (1'b0),
      .bist_done    (),
      .bist_fail    (),
      .bist_cleared (),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[9:0]),
      .scan_out     (scan_out[9:0])
    );

    assign scan_out[MAX_CHAINS-1:10] = '0;
  end else if (LEVEL == "wrw_reorder") begin : reorder
    wrw_reorder dut (
      .clk          (clk),
      .rst_n        (1'b1),
      .cpl_valid    (1'b0),
      .cpl_tag      ('0),
      .cpl_beat     (1'b0),
      .cpl_data     ('0),
      .iss_valid    (1'b0),
      .iss_tag      ('0),
      .iss_qid      ('0),
      .rel_valid    (),
      .rel_qid      (),
      .rel_free     (),
      .cfgrsp_valid (1'b0),
      .cfgrsp_ready (),
      .cfgrsp_data  ('0),
      .wqe_valid    (),
      .wqe_ready    (1'b0),
      .wqe_data     (),
      .wqe_qid      (),
      .wqe_last     (),
      .wqe_cfg      (),
      .bist_run     (1'b0),
      .bist_done    (),
      .bist_fail    (),
      .bist_idle    (),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[7:0]),
      .scan_out     (scan_out[7:0])
    );

    assign scan_out[MAX_CHAINS-1:8] = '0;
  end else begin : no_level
    assign scan_out = '0;
    initial $error("scan_flush_tb: no level named %s", LEVEL);
  end

  // EXPECTED CHAINS
  // +length<k> and +inverted<k> give each chain's flop count and whether its output is the complement of its
  // input, as the stitch report and the netlist trace give them.
  int expected_length[MAX_CHAINS];
  int expected_inverted[MAX_CHAINS];
  int longest = 0;
  int missing = 0;

  // A chain that the stitch report names beyond CHAINS would go unshifted, so it counts as missing.
  int extra_length;

  initial begin
    if ($value$plusargs($sformatf("length%0d=%%d", CHAINS), extra_length)) begin
      $display("scan_flush: the report names more than %0d chains", CHAINS);
      missing++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain])) begin
        $display("scan_flush: no expected length or inversion for chain %0d", chain);
        missing++;
      end else if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
  end

  // SHIFT
  // Twice the longest chain is shifted, so that a chain up to that long is still measured. A new bit goes in
  // at each falling edge, just after the output is sampled.
  logic [MAX_CHAINS-1:0] stimulus[];
  logic [MAX_CHAINS-1:0] response[];
  int cycles;

  initial begin
    #1;
    cycles = 2 * longest + MARGIN;
    stimulus = new[cycles];
    response = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < MAX_CHAINS; chain++)
        stimulus[cycle][chain] = chain < CHAINS ? 1'($urandom) : 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
    end
    judge();
    $finish;
  end

  // MEASUREMENT
  // The length is the delay at which every known output bit from then on equals the input that many cycles
  // earlier, in one polarity, over at least MARGIN bits.
  function automatic bit returns_copy(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (response[cycle][chain] !== (stimulus[cycle - delay][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void judge();
    int failures;
    int measured;
    bit inverted;

    failures = missing;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 0; delay <= cycles - MARGIN && measured < 0; delay++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++)
          if (returns_copy(chain, delay, 1'(polarity))) begin
            measured = delay;
            inverted = 1'(polarity);
          end
      if (measured < 0) begin
        $display("scan_flush: chain %0d returns no delayed copy of its input within %0d cycles (expected %0d)",
                 chain, cycles - MARGIN, expected_length[chain]);
        failures++;
      end else if (measured != expected_length[chain] || inverted != 1'(expected_inverted[chain])) begin
        $display("scan_flush: chain %0d measures %0d flops, inverted %0d, where %0d, inverted %0d, is expected",
                 chain, measured, inverted, expected_length[chain], expected_inverted[chain]);
        failures++;
      end else begin
        $display("scan_flush: chain %0d measures %0d flops, inverted %0d", chain, measured, inverted);
      end
    end
    if (CHAINS == 0)
      failures++;
    if (failures != 0)
      $error("SCAN FLUSH FAIL: %s, %0d of %0d chains", LEVEL, failures, CHAINS);
    else
      $display("SCAN FLUSH PASS: %s, %0d chains, %0d shift cycles", LEVEL, CHAINS, cycles);
  endfunction

endmodule
