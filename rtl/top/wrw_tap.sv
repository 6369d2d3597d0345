// IEEE 1149.1 test access port with the BIST start request and the BIST status shadow.
module wrw_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST START
  output logic        bist_request,
  input  logic        bist_acknowledge,     // clk domain

  // BIST STATUS
  input  logic        status_request,       // clk domain
  input  logic [39:0] status_held,          // clk domain, steady while status_request is seen high
  output logic        status_acknowledge
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE = {4'h1, 16'h0572, MANUFACTURER, 1'b1};

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [39:0] dr_shift;
  logic [39:0] dr_shifted;
  logic [39:0] status_shadow;
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        acknowledge_seen;

  // CONTROLLER
  always_comb
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck)
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_bist_ctrl = instruction == IR_BIST_CTRL;
  assign select_bist_status = instruction == IR_BIST_STATUS;

  // DATA REGISTERS
  // One shift register serves every data register, with tdi entering at the selected length.
  always_comb begin
    dr_shifted = {tdi, dr_shift[39:1]};
    if (select_idcode)
      dr_shifted[31] = tdi;
    else if (!select_bist_status)
      dr_shifted[0] = tdi;
  end

  always_ff @(posedge tck)
    if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_shift <= {8'd0, IDCODE};
      else if (select_bist_status)
        dr_shift <= status_shadow;
      else
        dr_shift <= '0;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n)
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;

  // BIST START REQUEST
  wrw_sync u_acknowledge_sync (
    .clk      (tck),
    .data_in  (bist_acknowledge),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET || acknowledge_seen)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && select_bist_ctrl && dr_shift[0])
      bist_request <= 1'b1;

  // BIST STATUS SHADOW
  wrw_sync u_status_sync (
    .clk      (tck),
    .data_in  (status_request),
    .data_out (status_acknowledge)
  );

  always_ff @(posedge tck)
    if (status_acknowledge)
      status_shadow <= status_held;

endmodule
