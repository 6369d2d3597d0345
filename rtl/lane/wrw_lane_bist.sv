// Queue-table clear after reset and the March C- run on the lane's five memories.
module wrw_lane_bist
  import wrw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 bist_run,
  input  logic                 pipe_idle,
  output logic                 hold,

  // COLLARS
  output logic                 bist_sel,
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [7:0]           ram_addr,
  output logic [63:0]          ram_wdata,
  output logic                 ort_ren,
  output logic                 ort_wen,
  output logic [RIDX_BITS-1:0] ort_addr,
  output logic [63:0]          ort_wdata,
  input  logic [3:0][63:0]     ram_rdata,     // bank 0 pointer, bank 0 state, bank 1 pointer, bank 1 state
  input  logic [63:0]          ort_rdata,

  // RESULTS
  output logic                 bist_done,
  output logic [4:0]           bist_fail,
  output logic                 bist_cleared
);

  typedef enum logic [2:0] {
    CLEAR,
    READY,
    MARCH,
    FLUSH,
    DONE
  } phase_t;

  phase_t     phase;
  logic [2:0] element;       // march element 0 to 5
  logic [7:0] addr;
  logic       step;          // second operation of a read-write element
  logic       data_one;      // word written, or expected on a read
  logic [1:0] read_pending;
  logic [1:0] ort_pending;
  logic [1:0] expect_pending;

  // INPUT REGISTER
  always_ff @(posedge clk)
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= bist_run;

  // CLOCK GATE
  // The engine runs during reset, the clear and the march, and for the cycle that releases the collars.
  logic start;
  logic engine_enable;
  logic engine_clk;

  assign start = phase == READY && hold && pipe_idle;
  assign engine_enable = !rst_n || phase == CLEAR || phase == MARCH || phase == FLUSH
                      || (phase == READY && (bist_sel || start));

  wrw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_mode),
    .clk_gated   (engine_clk)
  );

  // SEQUENCE
  // Elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0.
  logic two_step;
  logic writing;
  logic last_step;
  logic down;
  logic at_end;
  logic expect_one;
  logic write_one;
  logic ort_word;
  logic active;

  assign two_step = element != 3'd0 && element != 3'd5;
  assign writing = element == 3'd0 || (two_step && step);
  assign last_step = !two_step || step;
  assign down = element == 3'd3 || element == 3'd4;
  assign at_end = down ? addr == 8'd0 : addr == 8'd255;
  assign expect_one = element == 3'd2 || element == 3'd4;
  assign write_one = element == 3'd1 || element == 3'd3;
  assign ort_word = addr[7:6] == 2'd0;
  assign active = phase == CLEAR || phase == MARCH;

  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      phase <= CLEAR;
      element <= '0;
      addr <= '0;
      step <= 1'b0;
    end else begin
      if (active) begin
        if (!last_step) begin
          step <= 1'b1;
        end else begin
          step <= 1'b0;
          if (!at_end)
            addr <= down ? addr - 8'd1 : addr + 8'd1;
          else if (phase == CLEAR)
            addr <= 8'd0;
          else
            addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          if (at_end && phase == MARCH)
            element <= element + 3'd1;
        end
      end
      case (phase)
        CLEAR:
          if (last_step && at_end)
            phase <= READY;
        READY:
          if (start)
            phase <= MARCH;
        MARCH:
          if (last_step && at_end && element == 3'd5)
            phase <= FLUSH;
        FLUSH:
          if (!ram_ce && !read_pending[0] && !read_pending[1])
            phase <= DONE;
        default:
          phase <= phase;
      endcase
    end

  // COLLAR PORTS
  // The select follows the phase by a cycle, so the first and last operations meet it.
  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      bist_sel <= 1'b1;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ort_ren <= 1'b0;
      ort_wen <= 1'b0;
    end else begin
      bist_sel <= phase != READY;
      ram_ce <= active;
      ram_we <= active && writing;
      ort_ren <= phase == MARCH && !writing && ort_word;
      ort_wen <= phase == MARCH && writing && ort_word;
    end

  always_ff @(posedge engine_clk) begin
    ram_addr <= addr;
    ort_addr <= addr[RIDX_BITS-1:0];
    data_one <= writing ? write_one : expect_one;
  end

  assign ram_wdata = {64{data_one}};
  assign ort_wdata = {64{data_one}};

  // COMPARE
  // Read data reaches the wrapper's capture register two cycles after the read is presented.
  always_ff @(posedge engine_clk)
    if (!rst_n) begin
      read_pending <= '0;
      ort_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], ram_ce && !ram_we};
      ort_pending <= {ort_pending[0], ort_ren};
    end

  always_ff @(posedge engine_clk)
    expect_pending <= {expect_pending[0], data_one};

  // RESULTS
  // The results run on the free clock, to keep the gate's delay off their output ports.
  always_ff @(posedge clk)
    if (!rst_n) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
      bist_cleared <= 1'b0;
    end else begin
      for (int memory = 0; memory < 4; memory++)
        if (read_pending[1] && ram_rdata[memory] != {64{expect_pending[1]}})
          bist_fail[memory] <= 1'b1;
      if (ort_pending[1] && ort_rdata != {64{expect_pending[1]}})
        bist_fail[4] <= 1'b1;
      if (phase == FLUSH && !ram_ce && !read_pending[0] && !read_pending[1])
        bist_done <= 1'b1;
      if (phase == READY)
        bist_cleared <= 1'b1;
    end

endmodule
